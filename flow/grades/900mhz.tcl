# release 1.0 and 1.1 (900 MHz): layout settings by stage

# route: hold repair on the global routes pads every end under its margin
set route_hold_options {}

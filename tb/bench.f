tb/qm_tb_pkg.sv
tb/qm_tb_axi_master.sv
tb/qm_tb_source.sv
tb/qm_tb_buffer.sv
tb/qm_tb_scheduler.sv
tb/qm_tb_scoreboard.sv
tb/queue_manager_tb.sv

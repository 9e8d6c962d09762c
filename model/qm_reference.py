from collections import deque
from dataclasses import dataclass

QUEUES = 512
BANKS = 4
HALVES = 2
HALF_WORDS = 2048
PREALLOC_WORDS = 256
CELLS = BANKS * HALVES * HALF_WORDS
COUNT_MODULUS = 1 << 15
PORTS = 4

IDLE = 0b00
OPEN = 0b01
REJECT = 0b10
TRUNC = 0b11


class ModelError(Exception):
    pass


def cell_address(bank, half, word):
    return bank << 12 | half << 11 | word


def bank_of(cell):
    return cell >> 12


def half_of(cell):
    return (cell >> 11) & 1


def word_of(cell):
    return cell & 0x7FF


def port_of(queue):
    return queue >> 7


def initial_cell(queue, sublist):
    return cell_address(sublist, queue & 1, queue >> 1)


def initial_turn(queue):
    return ((queue & 3) + (queue >> 7)) & 3


@dataclass
class Descriptor:
    next: int = 0
    eop: int = 0
    bytes: int = 0
    tag: int = 0


@dataclass
class Response:
    cell: int
    drop: bool


@dataclass
class Answer:
    cell: int = 0
    eop: int = 0
    bytes: int = 0
    tag: int = 0
    mark: int = 0
    empty: bool = True


class Bank:

    def __init__(self, index, bypass_depth, words):
        self.index = index
        self.depth = bypass_depth
        self.words = words
        self.fifo = deque()
        self.list_head = [0, 0]
        self.list_count = [0, 0]
        self.refill_half = 0
        self.refill_pops = []

    def rebuild(self):
        self.fifo.clear()
        self.refill_half = 0
        self.refill_pops = []
        order = [(word, half) for word in range(PREALLOC_WORDS, HALF_WORDS) for half in range(HALVES)]
        for word, half in order[:self.depth]:
            self.fifo.append(cell_address(self.index, half, word))
        for half in range(HALVES):
            words = [word for word, h in order[self.depth:] if h == half]
            self.list_head[half] = cell_address(self.index, half, words[0]) if words else 0
            self.list_count[half] = len(words)

    def free_count(self):
        return len(self.fifo) + sum(self.list_count)

    def take(self):
        if not self.fifo:
            raise ModelError(f"bank {self.index} has no cell to hand out")
        return self.fifo.popleft()

    def give(self, cell):
        if len(self.fifo) < self.depth:
            self.fifo.append(cell)
            return
        half = half_of(cell)
        self.words[cell] = Descriptor(next=self.list_head[half])
        self.list_head[half] = cell
        self.list_count[half] += 1

    def refill(self):
        while len(self.fifo) < self.depth // 2 and sum(self.list_count):
            half = self.refill_half
            if self.list_count[half] == 0:
                half ^= 1
            cell = self.list_head[half]
            pointer = self.words[cell].next
            self.list_count[half] -= 1
            if self.list_count[half] and (bank_of(pointer) != self.index or half_of(pointer) != half):
                raise ModelError(f"free list of bank {self.index} half {half} leaves its half at {cell:#06x}")
            self.list_head[half] = pointer
            self.fifo.append(cell)
            self.refill_pops.append(half)
            self.refill_half = half ^ 1


class QueueManager:

    def __init__(self, bypass_depth=64):
        if not 32 <= bypass_depth <= 96:
            raise ValueError("bypass depth must lie in 32..96")
        self.bypass_depth = bypass_depth
        self.admit_reserve = 64
        self.wm_high = [0x7FFF] * PORTS
        self.wm_offset = [0] * PORTS
        self.events = []
        self.reset()

    # core reset: rebuild without events, settings kept
    def reset(self):
        self.words = {}
        for cell in range(CELLS):
            word = word_of(cell)
            if word >= PREALLOC_WORDS:
                self.words[cell] = Descriptor(next=cell_address(bank_of(cell), half_of(cell), (word + 1) & 0x7FF))
            else:
                self.words[cell] = Descriptor()
        self.banks = [Bank(b, self.bypass_depth, self.words) for b in range(BANKS)]
        for bank in self.banks:
            bank.rebuild()
        self.head = [[initial_cell(q, j) for j in range(4)] for q in range(QUEUES)]
        self.tail = [[initial_cell(q, j) for j in range(4)] for q in range(QUEUES)]
        self.enq_turn = [initial_turn(q) for q in range(QUEUES)]
        self.deq_turn = [initial_turn(q) for q in range(QUEUES)]
        self.state = [IDLE] * QUEUES
        self.enq_count = [0] * QUEUES
        self.deq_count = [0] * QUEUES
        self.mark = [0] * QUEUES
        self.active = [False] * QUEUES
        self.open_packets = 0
        self.outstanding = set()
        self.drop_count = [0] * BANKS
        self.trunc_count = [0] * BANKS
        self.empty_deq_count = 0

    # init command: the buffer must have freed every answered cell first
    def init(self):
        if self.outstanding:
            raise ModelError(f"init with {len(self.outstanding)} cells still at the buffer")
        flushed = [(q, False) for q in range(QUEUES) if self.active[q]]
        self.reset()
        self.events.extend(flushed)
        return flushed

    def set_watermark(self, port, high, offset):
        self.wm_high[port] = high & 0x7FFF
        self.wm_offset[port] = offset & 0x7FFF

    def low_watermark(self, port):
        return max(self.wm_high[port] - self.wm_offset[port], 0)

    def occupancy(self, queue):
        return (self.enq_count[queue] - self.deq_count[queue]) % COUNT_MODULUS

    def free_counts(self):
        return [bank.free_count() for bank in self.banks]

    def admit(self, queue, eop, bank):
        free = self.banks[bank].free_count()
        packets = self.open_packets
        state = self.state[queue]
        if state == IDLE and eop:
            return free > self.admit_reserve and free - 1 >= packets, IDLE
        if state == IDLE:
            others = all(self.banks[b].free_count() >= packets + 1 for b in range(BANKS) if b != bank)
            admitted = free > self.admit_reserve and free - 1 >= packets + 1 and others
            return admitted, OPEN if admitted else REJECT
        if state == OPEN and not eop:
            admitted = free - 1 >= packets
            return admitted, OPEN if admitted else TRUNC
        if state == TRUNC and not eop:
            return False, TRUNC
        if state in (OPEN, TRUNC):
            return True, IDLE
        return False, IDLE if eop else REJECT

    def commit_enqueue(self, queue, eop, nbytes, tag):
        bank = self.enq_turn[queue]
        admitted, state = self.admit(queue, eop, bank)
        old_state = self.state[queue]
        self.state[queue] = state
        if old_state == IDLE and state == OPEN:
            self.open_packets += 1
        if old_state in (OPEN, TRUNC) and state == IDLE:
            self.open_packets -= 1
        if old_state == OPEN and state == TRUNC:
            self.trunc_count[bank] += 1
        if not admitted:
            self.drop_count[bank] += 1
            return Response(0, True), None

        new_cell = self.banks[bank].take()
        old_tail = self.tail[queue][bank]
        self.words[old_tail] = Descriptor(new_cell, eop & 1, nbytes & 0xFF, tag & 0x1FF)
        self.tail[queue][bank] = new_cell
        self.enq_turn[queue] = (bank + 1) & 3
        self.enq_count[queue] = (self.enq_count[queue] + 1) % COUNT_MODULUS
        self.banks[bank].refill()
        event = None
        if not self.active[queue]:
            self.active[queue] = True
            event = (queue, True)
        return Response(old_tail, False), event

    def decide_dequeue(self, queue):
        seen = self.occupancy(queue)
        if seen == 0:
            self.empty_deq_count += 1
            return Answer()

        sublist = self.deq_turn[queue]
        cell = self.head[queue][sublist]
        word = self.words[cell]
        if bank_of(word.next) != sublist:
            raise ModelError(f"queue {queue} sub-list {sublist} points out of its bank at {cell:#06x}")
        self.head[queue][sublist] = word.next
        self.deq_turn[queue] = (sublist + 1) & 3
        self.deq_count[queue] = (self.deq_count[queue] + 1) % COUNT_MODULUS

        port = port_of(queue)
        if seen >= self.wm_high[port]:
            self.mark[queue] = 1
        elif seen < self.low_watermark(port):
            self.mark[queue] = 0
        self.outstanding.add(cell)
        return Answer(cell, word.eop, word.bytes, word.tag, self.mark[queue], False)

    # full occupancy: every enqueue committed so far counts
    def report_dequeue(self, queue):
        if self.occupancy(queue) == 0 and self.active[queue]:
            self.active[queue] = False
            return (queue, False)
        return None

    def enqueue(self, queue, eop, nbytes=0, tag=0):
        response, event = self.commit_enqueue(queue, eop, nbytes, tag)
        if event:
            self.events.append(event)
        return response

    def dequeue(self, queue):
        answer = self.decide_dequeue(queue)
        if not answer.empty:
            event = self.report_dequeue(queue)
            if event:
                self.events.append(event)
        return answer

    def free(self, cell):
        if cell not in self.outstanding:
            raise ModelError(f"cell {cell:#06x} freed but not outstanding")
        self.outstanding.remove(cell)
        bank = self.banks[bank_of(cell)]
        bank.give(cell)
        bank.refill()

    def queue_cells(self, queue):
        cells = []
        for sublist in range(4):
            cell = self.head[queue][sublist]
            while cell != self.tail[queue][sublist]:
                cells.append(cell)
                cell = self.words[cell].next
        return cells

    def check_ownership(self):
        owner = {}

        def claim(cell, name):
            if cell in owner:
                raise ModelError(f"cell {cell:#06x} owned by {owner[cell]} and {name}")
            owner[cell] = name

        for queue in range(QUEUES):
            for sublist in range(4):
                cell = self.head[queue][sublist]
                while cell != self.tail[queue][sublist]:
                    if bank_of(cell) != sublist:
                        raise ModelError(f"queue {queue} sub-list {sublist} holds cell {cell:#06x}")
                    claim(cell, f"queue {queue}")
                    cell = self.words[cell].next
                claim(cell, f"queue {queue} tail")
        for bank in self.banks:
            for cell in bank.fifo:
                claim(cell, f"bypass fifo {bank.index}")
            for half in range(HALVES):
                cell = bank.list_head[half]
                for _ in range(bank.list_count[half]):
                    claim(cell, f"free list {bank.index}.{half}")
                    cell = self.words[cell].next
        for cell in self.outstanding:
            claim(cell, "buffer")
        if len(owner) != CELLS:
            raise ModelError(f"{CELLS - len(owner)} cells have no owner")


# requests are given in their acceptance cycle; a dequeue accepted in cycle d decides on the
# enqueues committed by d+1, which are those accepted by d-2, and its empty event counts the
# enqueues committed by d+5, which are those accepted by d+2
class CycleModel:

    ENQUEUE_COMMIT = 3
    DEQUEUE_DECIDE = 1
    DEQUEUE_REPORT = 5

    def __init__(self, core=None):
        self.core = core or QueueManager()
        self.now = 0
        self.pending_enqueues = []
        self.pending_dequeues = []
        self.pending_reports = []
        self.responses = []
        self.answers = []
        self.event_slots = []

    def cycle(self, enqueue=None, dequeue=None, free=None):
        if enqueue is not None:
            self.pending_enqueues.append((self.now + self.ENQUEUE_COMMIT, enqueue))
        if dequeue is not None:
            self.pending_dequeues.append((self.now + self.DEQUEUE_DECIDE, dequeue))
        if free is not None:
            self.core.free(free)
        self.settle(self.now)
        self.now += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def drain(self):
        self.idle(self.ENQUEUE_COMMIT + self.DEQUEUE_REPORT + 1)

    # commits of a cycle come before the dequeue decisions and reports of that cycle
    def settle(self, now):
        enqueue_event = None
        for entry in [e for e in self.pending_enqueues if e[0] == now]:
            self.pending_enqueues.remove(entry)
            queue, eop, nbytes, tag = entry[1]
            response, event = self.core.commit_enqueue(queue, eop, nbytes, tag)
            self.responses.append(response)
            enqueue_event = event or enqueue_event

        for entry in [e for e in self.pending_dequeues if e[0] == now]:
            self.pending_dequeues.remove(entry)
            answer = self.core.decide_dequeue(entry[1])
            self.answers.append(answer)
            if not answer.empty:
                self.pending_reports.append((now - self.DEQUEUE_DECIDE + self.DEQUEUE_REPORT, entry[1]))

        dequeue_event = None
        for entry in [e for e in self.pending_reports if e[0] == now]:
            self.pending_reports.remove(entry)
            dequeue_event = self.core.report_dequeue(entry[1]) or dequeue_event

        slots = [event for event in (dequeue_event, enqueue_event) if event]
        if slots:
            self.event_slots.append(slots)
            self.core.events.extend(slots)

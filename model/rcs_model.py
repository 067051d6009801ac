from collections import deque, namedtuple

PORTS = 8
WHEEL_SLOTS = 1024
WHEEL_BANKS = 8
SWEEP_CYCLES = 128
QUEUE_ENTRIES = 256
FP_BUFFER_ENTRIES = 64
FP_READY_LIMIT = 64
SKID_ENTRIES = 2
MIN_INTERVAL = 80
ONE_TOKEN = 256
MARK_EXCESS = 1 << 8
REVISIONS = {"1.1": 0, "1.2": 1}

IDLE, FRONT_PANEL, CONFORMING, EXCESS = range(4)

MatchOutput = namedtuple("MatchOutput", "valid desc recirc port pass_class")
Grant = namedtuple("Grant", "cycle kind port pass_class desc")
Refill = namedtuple("Refill", "bucket due landed")

IDLE_OUTPUT = MatchOutput(False, 0, 0, 0, 0)


def low_bits(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


def round_robin(mask, pointer, size):
    rotated = (mask >> pointer) | (mask << (size - pointer))
    rotated &= (1 << size) - 1
    low = rotated & -rotated
    return (low.bit_length() - 1 + pointer) % size


class FrontPanelPath:
    def __init__(self, prefetch_entries):
        self.prefetch_entries = prefetch_entries
        self.input_register = None
        self.buffer = deque()
        self.reads = deque()       # (edge the data lands, descriptor)
        self.prefetch = deque()    # (first cycle the arbiter counts it, descriptor)

    def requesting(self, cycle):
        return bool(self.prefetch) and self.prefetch[0][0] <= cycle

    def held(self):
        return len(self.buffer) + len(self.reads) + len(self.prefetch)

    def advance(self, cycle, pop):
        prefetch = self.prefetch
        used = len(prefetch) + len(self.reads)
        buffer_empty = not self.buffer
        reads_empty = not self.reads
        granted = prefetch.popleft()[1] if pop else None

        # buffer read into a free prefetch entry
        if not buffer_empty and used < self.prefetch_entries:
            self.reads.append((cycle + 2, self.buffer.popleft()))

        # bypass, only with nothing older in the buffer or in flight
        if self.input_register is not None:
            if buffer_empty and reads_empty and used < self.prefetch_entries:
                prefetch.append((cycle + 2, self.input_register))
            else:
                self.buffer.append(self.input_register)
                if len(self.buffer) > FP_BUFFER_ENTRIES:
                    raise AssertionError("front-panel buffer overflow")
            self.input_register = None

        # read data lands in the prefetch
        if self.reads and self.reads[0][0] == cycle + 1:
            prefetch.append((cycle + 2, self.reads.popleft()[1]))
        return granted


class RequeuePort:
    def __init__(self, classes):
        self.classes = classes
        self.region_entries = QUEUE_ENTRIES // classes
        self.region = [deque() for _ in range(classes)]
        self.head = [0] * classes
        self.head_valid = [False] * classes
        self.reload = [None] * classes     # (edge the data lands, descriptor)
        self.visible = [None] * classes    # first cycle of the arbiter's head-valid copy
        self.skid = deque()
        self.input_register = None
        self.pop = -1
        self.ready = True
        self.class_errors = 0
        self.drops = [0] * classes

    def idle(self):
        return (self.input_register is None and not self.skid and self.pop < 0
                and not any(self.reload))

    def fill(self, c):
        return len(self.region[c]) + self.head_valid[c] + (self.reload[c] is not None)

    def requests(self, cycle):
        mask = 0
        for c, first in enumerate(self.visible):
            if first is not None and first <= cycle:
                mask |= 1 << c
        return mask

    def advance(self, cycle, incoming):
        region = self.region
        head_valid = self.head_valid
        reload = self.reload
        pop = self.pop

        # head reload in the pop's cycle, ahead of any queue write
        busy = pop >= 0 and bool(region[pop])
        leaving = pop if pop >= 0 and not busy else -1
        if busy:
            reload[pop] = (cycle + 2, region[pop].popleft())

        # skid entries in arrival order, then the input register
        waiting = list(self.skid)
        fresh = len(waiting)
        if self.input_register is not None:
            waiting.append(self.input_register)
        self.input_register = None
        skid = deque()
        loaded = None
        blocked = 0
        for index, entry in enumerate(waiting):
            c = entry[0]
            if index == fresh:
                if c >= self.classes:
                    self.class_errors += 1
                    continue
                held = len(region[c]) + head_valid[c] + (reload[c] is not None)
                held += (loaded is not None and loaded[0] == c)
                held += sum(1 for waiting_entry in skid if waiting_entry[0] == c)
                if held > self.region_entries:
                    self.drops[c] += 1
                    continue
            if blocked >> c & 1:
                skid.append(entry)
                continue
            if not head_valid[c] and not region[c] and reload[c] is None:
                if loaded is None:
                    loaded = entry
                    continue
                blocked |= 1 << c
                skid.append(entry)
                continue
            # a head leaving with an empty region is loaded directly in the next cycle
            if c == leaving:
                blocked |= 1 << c
                skid.append(entry)
                continue
            if not busy and len(region[c]) < self.region_entries:
                region[c].append(entry[1])
                busy = True
                continue
            blocked |= 1 << c
            skid.append(entry)
        if len(skid) > SKID_ENTRIES:
            raise AssertionError("skid overflow")
        self.skid = skid

        # edge: the popped head empties, reload data and direct load reach the heads
        if pop >= 0:
            head_valid[pop] = False
            self.pop = -1
        for c in range(self.classes):
            if reload[c] is not None and reload[c][0] == cycle + 1:
                self.head[c] = reload[c][1]
                head_valid[c] = True
                self.visible[c] = cycle + 2
                reload[c] = None
        if loaded is not None:
            c = loaded[0]
            self.head[c] = loaded[1]
            head_valid[c] = True
            self.visible[c] = cycle + 2
        for c in range(self.classes):
            if region[c] and not head_valid[c] and reload[c] is None:
                raise AssertionError("region without a head or a reload")

        # ready keeps a skid entry free for the descriptor that may arrive while this one waits
        self.input_register = incoming
        self.ready = len(skid) + (incoming is not None) < SKID_ENTRIES


class RcsModel:
    def __init__(self, classes=4, prefetch_entries=4, record=False, release="1.1"):
        if not 3 <= classes <= 6:
            raise ValueError("classes must be 3 to 6")
        if release not in REVISIONS:
            raise ValueError("release must be 1.1 or 1.2")
        self.classes = classes
        self.release = release
        self.revision = REVISIONS[release]
        self.excess_enable_bits = 0x1FF if self.revision else 0xFF
        self.bucket_count = PORTS + PORTS * classes
        self.prefetch_entries = prefetch_entries
        self.record = record
        self.reset()

    def reset(self):
        count = self.bucket_count
        self.cycle = 0
        self.sweep_end = SWEEP_CYCLES

        # configuration
        self.interval = [1023] * count
        self.quantum = [0] * count
        self.depth = [1] * count
        self.enable_mask = 0
        self.excess_enable = 0
        self.writes = []
        self.depth_hold = 0

        # shaper and calendar
        self.tokens = [0] * count
        self.wheel = [0] * WHEEL_SLOTS
        self.read_data = 0
        self.scheduled_mask = 0
        self.pending_mask = 0
        self.pending_slot = [0] * count
        self.pending_due = [0] * count
        self.late_writes = 0
        self.cap_loss = [0] * count
        self.refill_count = [0] * count

        # datapath
        self.front_panel = FrontPanelPath(self.prefetch_entries)
        self.ports = [RequeuePort(self.classes) for _ in range(PORTS)]
        self.conforming_port = 0
        self.conforming_class = [0] * PORTS
        self.excess_port = 0
        self.excess_class = [0] * PORTS
        self.capture = IDLE_OUTPUT
        self.ms = IDLE_OUTPUT
        self.fp_in_ready = True

        # counters
        self.fp_accepted = 0
        self.fp_granted = 0
        self.fp_shown = 0
        self.grants_fp = 0
        self.grants_port = [0] * PORTS
        self.grants_conforming = [0] * PORTS
        self.idle_slots = 0

        self.grants = []
        self.refills = []

    @property
    def core_ready(self):
        return self.cycle >= self.sweep_end

    @property
    def rc_ready(self):
        return [port.ready for port in self.ports]

    def port_bucket(self, port):
        return port

    def class_bucket(self, port, pass_class):
        return PORTS + port * self.classes + pass_class

    def fp_backlog(self):
        return self.fp_accepted - self.fp_granted

    def fp_outstanding(self):
        return self.fp_accepted - self.fp_shown

    def eligible(self, bucket):
        on = (self.enable_mask & ~self.depth_hold) >> bucket & 1
        return bool(on) and self.tokens[bucket] >= ONE_TOKEN

    # register map

    def _decode(self, address):
        word = (address & 0xFFF) >> 2
        offset = word << 2
        count = self.bucket_count
        if offset < 0x400:
            group, index = offset >> 8, (offset & 0xFF) >> 2
            if index < count:
                return ("INTERVAL", "QUANTUM", "DEPTH", "BUCKET")[group], index
            return None
        if offset == 0x400:
            return "EXCESS_ENABLE", 0
        if offset == 0x404:
            return "INFO", 0
        if 0x440 <= offset < 0x460:
            return "CLASS_ERRORS", (offset - 0x440) >> 2
        if offset == 0x480:
            return "GRANTS_FP", 0
        if 0x484 <= offset < 0x4A4:
            return "GRANTS_PORT", (offset - 0x484) >> 2
        if offset == 0x4A4:
            return "IDLE_SLOTS", 0
        if offset == 0x4C0:
            return "FP_FILL", 0
        for base, name in ((0x500, "DROPS"), (0x600, "QUEUE_FILL")):
            if base <= offset < base + 0x100:
                index = (offset - base) >> 2
                if index % 8 < self.classes:
                    return name, index
        return None

    def write(self, address, data):
        if not self.core_ready:
            return False
        return self.poke(address, data)

    def poke(self, address, data):
        # write without the core-ready check, for state that is already set when the sweep ends
        decoded = self._decode(address)
        if decoded is None:
            return False
        name, index = decoded
        if name == "INTERVAL":
            value = data & 0x3FF
            if value < MIN_INTERVAL:
                return False
        elif name == "QUANTUM":
            value = data & 0xFFFF
        elif name == "DEPTH":
            value = data & 0xFF
            if value == 0:
                return False
        elif name == "BUCKET":
            value = data & 1
        elif name == "EXCESS_ENABLE":
            value = data & self.excess_enable_bits
        else:
            return False
        self.writes.append((name, index, value))
        return True

    def read(self, address):
        if not self.core_ready:
            return 0, False
        decoded = self._decode(address)
        if decoded is None:
            return 0, False
        name, index = decoded
        mask32 = 0xFFFFFFFF
        if name == "INTERVAL":
            value = self.interval[index]
        elif name == "QUANTUM":
            value = self.quantum[index]
        elif name == "DEPTH":
            value = self.depth[index]
        elif name == "BUCKET":
            value = (self.enable_mask >> index & 1) | (self.scheduled_mask >> index & 1) << 1
            value |= self.eligible(index) << 2 | self.tokens[index] << 16
        elif name == "EXCESS_ENABLE":
            value = self.excess_enable
        elif name == "INFO":
            value = self.classes | self.bucket_count << 8 | self.revision << 16
        elif name == "CLASS_ERRORS":
            value = self.ports[index].class_errors & mask32
        elif name == "GRANTS_FP":
            value = self.grants_fp & mask32
        elif name == "GRANTS_PORT":
            value = self.grants_port[index] & mask32
        elif name == "IDLE_SLOTS":
            value = self.idle_slots & mask32
        elif name == "FP_FILL":
            value = self.front_panel.held()
        elif name == "DROPS":
            value = self.ports[index // 8].drops[index % 8] & mask32
        else:
            value = self.ports[index // 8].fill(index % 8)
        return value, True

    def set_bucket(self, bucket, interval=None, quantum=None, depth=None, enable=None):
        results = []
        if interval is not None:
            results.append(self.write(0x000 + 4 * bucket, interval))
        if quantum is not None:
            results.append(self.write(0x100 + 4 * bucket, quantum))
        if depth is not None:
            results.append(self.write(0x200 + 4 * bucket, depth))
        if enable is not None:
            results.append(self.write(0x300 + 4 * bucket, int(enable)))
        return all(results)

    def set_excess_enable(self, mask):
        return self.write(0x400, mask)

    # one core cycle

    def step(self, fp_desc=None, rc=None):
        # Inputs are offered for this cycle and transfer at its closing edge if ready was high.
        # Afterwards the model holds the state after that edge, and ms is the output register.
        cycle = self.cycle
        refill = self._calendar(cycle)
        kind, port, pass_class = self._arbitrate(cycle)
        if kind == CONFORMING or kind == EXCESS:
            rc_desc_granted = self.ports[port].head[pass_class]

        # front panel
        fp_in = fp_desc if fp_desc is not None and self.fp_in_ready else None
        fp_desc_granted = self.front_panel.advance(cycle, kind == FRONT_PANEL)
        self.front_panel.input_register = fp_in

        # re-entry queues
        for p, queue in enumerate(self.ports):
            offered = rc[p] if rc is not None else None
            incoming = offered if offered is not None and queue.ready else None
            if incoming is None and queue.idle():
                queue.ready = True
                continue
            queue.advance(cycle, incoming)

        # grant
        if kind == IDLE:
            captured = IDLE_OUTPUT
            self.idle_slots += 1
        elif kind == FRONT_PANEL:
            captured = MatchOutput(True, fp_desc_granted, 0, 0, 0)
            self.fp_granted += 1
            self.grants_fp += 1
        else:
            queue = self.ports[port]
            desc = rc_desc_granted & 0xFFFFFFFFFFFFFFFF
            if kind == EXCESS and self.excess_enable & MARK_EXCESS:
                desc |= 1 << 64
            captured = MatchOutput(True, desc, 1, port, pass_class)
            queue.visible[pass_class] = None
            queue.pop = pass_class
            self.grants_port[port] += 1
            if kind == CONFORMING:
                self.grants_conforming[port] += 1
        if self.record and kind != IDLE:
            self.grants.append(Grant(cycle, kind, port, pass_class, captured.desc))

        # token counts: debit, then refill, then the cap at the new depth
        tokens = self.tokens
        if kind == CONFORMING:
            tokens[self.class_bucket(port, pass_class)] -= ONE_TOKEN
            tokens[port] -= ONE_TOKEN
        depth_written = {}
        for name, index, value in self.writes:
            if name == "DEPTH":
                depth_written[index] = value
        if refill >= 0 and self.enable_mask >> refill & 1:
            depth = depth_written.get(refill, self.depth[refill])
            total = tokens[refill] + self.quantum[refill]
            tokens[refill] = min(total, ONE_TOKEN * depth)
            self.cap_loss[refill] += total - tokens[refill]
            self.refill_count[refill] += 1
            if self.record:
                self.refills.append(Refill(refill, self.pending_due[refill], cycle + 1))
        for index, value in depth_written.items():
            tokens[index] = min(tokens[index], ONE_TOKEN * value)

        # register writes performed in this cycle
        self.depth_hold = 0
        for name, index, value in self.writes:
            if name == "INTERVAL":
                self.interval[index] = value
            elif name == "QUANTUM":
                self.quantum[index] = value
            elif name == "DEPTH":
                self.depth[index] = value
                self.depth_hold |= 1 << index
            elif name == "BUCKET":
                if value:
                    self.enable_mask |= 1 << index
                else:
                    self.enable_mask &= ~(1 << index)
            elif name == "EXCESS_ENABLE":
                self.excess_enable = value
        self.writes = []

        # edge
        if fp_in is not None:
            self.fp_accepted += 1
        self.ms = self.capture
        self.capture = captured
        if self.ms.valid and not self.ms.recirc:
            self.fp_shown += 1
        self.fp_in_ready = self.fp_accepted - self.fp_shown < FP_READY_LIMIT
        self.cycle = cycle + 1
        return self.ms

    def _calendar(self, cycle):
        if cycle < self.sweep_end:
            return -1
        slot = (cycle - self.sweep_end) % WHEEL_SLOTS
        bank = slot % WHEEL_BANKS
        due = self.read_data
        enabled = self.enable_mask

        # due events
        for bucket in low_bits(due):
            if enabled >> bucket & 1:
                self.pending_mask |= 1 << bucket
                self.pending_slot[bucket] = slot
                self.pending_due[bucket] = cycle
            else:
                self.scheduled_mask &= ~(1 << bucket)

        # arming follows the enable level
        for bucket in low_bits(enabled & ~self.scheduled_mask):
            self.scheduled_mask |= 1 << bucket
            self.pending_mask |= 1 << bucket
            self.pending_slot[bucket] = slot
            self.pending_due[bucket] = cycle

        # lowest pending bucket whose target is not in the bank being cleared
        chosen = -1
        for bucket in low_bits(self.pending_mask):
            target = (self.pending_slot[bucket] + self.interval[bucket]) % WHEEL_SLOTS
            if target % WHEEL_BANKS != bank:
                chosen = bucket
                break

        # the next slot is read before this cycle's writes land
        self.read_data = self.wheel[(slot + 1) % WHEEL_SLOTS]
        if due:
            self.wheel[slot] &= ~due
        if chosen >= 0:
            if cycle > self.pending_due[chosen] + self.interval[chosen] - 2:
                self.late_writes += 1
            self.wheel[target] |= 1 << chosen
            self.pending_mask &= ~(1 << chosen)
        return chosen

    def _arbitrate(self, cycle):
        classes = self.classes
        tokens = self.tokens
        enabled = self.enable_mask
        eligible = enabled & ~self.depth_hold
        quantum = self.quantum
        conforming = [0] * PORTS
        excess = [0] * PORTS
        conforming_ports = 0
        excess_ports = 0

        for p, queue in enumerate(self.ports):
            requests = queue.requests(cycle)
            if not requests:
                continue
            port_on = enabled >> p & 1 and quantum[p] != 0
            port_eligible = eligible >> p & 1 and tokens[p] >= ONE_TOKEN
            for c in low_bits(requests):
                bucket = PORTS + p * classes + c
                if port_eligible and eligible >> bucket & 1 and tokens[bucket] >= ONE_TOKEN:
                    conforming[p] |= 1 << c
                elif (self.excess_enable >> p & 1 or not port_on
                        or not enabled >> bucket & 1 or quantum[bucket] == 0):
                    excess[p] |= 1 << c
            if conforming[p]:
                conforming_ports |= 1 << p
            if excess[p]:
                excess_ports |= 1 << p

        if conforming_ports:
            p = round_robin(conforming_ports, self.conforming_port, PORTS)
            c = round_robin(conforming[p], self.conforming_class[p], classes)
            self.conforming_port = (p + 1) % PORTS
            self.conforming_class[p] = (c + 1) % classes
            return CONFORMING, p, c
        if self.front_panel.requesting(cycle):
            return FRONT_PANEL, 0, 0
        if excess_ports:
            p = round_robin(excess_ports, self.excess_port, PORTS)
            c = round_robin(excess[p], self.excess_class[p], classes)
            self.excess_port = (p + 1) % PORTS
            self.excess_class[p] = (c + 1) % classes
            return EXCESS, p, c
        return IDLE, 0, 0

    # checks used by the tests

    def calendar_events(self, bucket):
        bit = 1 << bucket
        count = sum(1 for entry in self.wheel if entry & bit)
        return count + bool(self.pending_mask & bit)

import math
from dataclasses import dataclass, field

EXTRACTORS = 4
PORTS = 8
TENANTS = 16
HEADER_BYTES = 128
BEAT_BYTES = 32
PACKET_BEATS = 4
WINDOW_BYTES = 25
VECTOR_BYTES = 64
MOVE_LIMIT = 60
MAX_LOOKUPS = 6
SPACING = 7
LATENCY = 47
ID_VALUE = 0x434F4231

BRIDGE_ID = 0x00000
BRIDGE_STATUS = 0x00004
TENANT_BASE = 0x01000
TENANT_LAST = 0x0107C
BROADCAST_BASE = 0x70000
PARTITION_BASE = 0x80000

BITMAP_BASE = 0x0000
NODE_BASE = 0x0800
ENTRY_BASE = 0x0C00
PROGRAM_BASE = 0x1000
STAGE_BASE = 0x2000
COMMIT = 0x2008
PART_ID = 0x2010
PKT_COUNT = 0x2011
DROP_COUNT = 0x2012
FRAME_COUNT = 0x2013
MISS_COUNT = 0x2014
COUNTERS = ('packets', 'drops', 'framing', 'misses')

TENANT_KEY_MASK = 0x03FFFFFF
TENANT_ACT_MASK = 0x8000FFFF

# status word
FLAG_FRAMING = 1 << 16
FLAG_NO_TENANT = 1 << 17
FLAG_WALK_LIMIT = 1 << 18
FLAG_SATURATED = 1 << 19
FLAG_EXCEPTION = 1 << 20

# apb timing in clk cycles, bounds only
PCLK_MIN = 10
PCLK_MAX = 11
BRIDGE_PCLKS = (2, 4)
TABLE_PCLKS = (2, 16)
DECISION_PCLKS = 2
NEVER = -math.inf

# core reset windows, relative to rst_n falling (x) and rising (r)
RESET_LOW_FROM = 50
RESET_LOW_UNTIL = 20
RESET_READY_AFTER = 60
RESET_KEEP_BEFORE = 47
RESET_LOSE_FROM = 38
RESET_BLIND = 5
COUNTER_SPREAD = LATENCY + 3
PRESETN_SETTLE = 10 * PCLK_MIN


class Unpredictable(Exception):
    pass


def popcount(value):
    return bin(value).count('1')


# field packing

def node_word(lookahead, bit_offset, width, child_base, reserved=0):
    assert 0 <= lookahead < 128 and 0 <= bit_offset < 8 and 1 <= width <= 8
    assert 0 <= child_base < 512 and 0 <= reserved < 1024
    return lookahead | bit_offset << 7 | (width - 1) << 10 | child_base << 13 | reserved << 22


def entry_word(next_node, advance=0, terminal=False, program=0, exception=False, reserved=0):
    assert 0 <= next_node < 256 and 0 <= advance < 128 and 0 <= program < 64
    assert 0 <= reserved < 1 << 41
    return (next_node | advance << 8 | int(terminal) << 15 | program << 16
            | int(exception) << 22 | reserved << 23)


def move(source, length, destination, enable=True, reserved=False):
    assert 0 <= source < 32 and 1 <= length <= 8 and 0 <= destination < 64
    return source | (length - 1) << 5 | destination << 8 | int(reserved) << 14 | int(enable) << 15


def program_word(window_a=0, window_b=0, next_program=0, moves_a=(), moves_b=(), reserved=0):
    assert 0 <= window_a < 128 and 0 <= window_b < 128 and 0 <= next_program < 64
    assert len(moves_a) <= 6 and len(moves_b) <= 6
    value = window_a | window_b << 8 | next_program << 16
    for number, item in enumerate(moves_a):
        value |= item << (32 + 16 * number)
    for number, item in enumerate(moves_b):
        value |= item << (128 + 16 * number)
    return value | reserved


PROGRAM_RESERVED = (1 << 7 | 1 << 15 | 0x3FF << 22 | 0xFFFFFFFF << 224)


def tenant_key(vlan=0, vlan_mask=0, tag_mode=0, reserved=0):
    assert 0 <= vlan < 4096 and 0 <= vlan_mask < 4096 and 0 <= tag_mode < 4
    return vlan | vlan_mask << 12 | tag_mode << 24 | reserved << 26


def tenant_act(port_mask, root, valid=True, reserved=0):
    assert 0 <= port_mask < 256 and 0 <= root < 256
    return port_mask | root << 8 | reserved << 16 | int(valid) << 31


def words(value, count):
    return [value >> (32 * number) & 0xFFFFFFFF for number in range(count)]


# addresses

def bitmap_address(node, word):
    return BITMAP_BASE + 8 * node + word


def node_address(node):
    return NODE_BASE + node


def entry_address(entry, word):
    return ENTRY_BASE + 2 * entry + word


def program_address(program, word):
    return PROGRAM_BASE + 8 * program + word


def stage_address(word):
    return STAGE_BASE + word


def partition_paddr(port, table_address):
    return PARTITION_BASE + 0x10000 * port + 4 * table_address


def broadcast_paddr(table_address):
    return BROADCAST_BASE + 4 * table_address


def tenant_paddr(index, act=False):
    return TENANT_BASE + 8 * index + 4 * int(act)


def decode_table(address):
    if address < 0x800:
        return 'bitmap', address >> 3, address & 7
    if NODE_BASE <= address < NODE_BASE + 256:
        return 'node', address - NODE_BASE, 0
    if ENTRY_BASE <= address < ENTRY_BASE + 1024:
        return 'entry', (address - ENTRY_BASE) >> 1, address & 1
    if PROGRAM_BASE <= address < PROGRAM_BASE + 512:
        return 'program', (address - PROGRAM_BASE) >> 3, address & 7
    if STAGE_BASE <= address < STAGE_BASE + 8:
        return 'stage', 0, address - STAGE_BASE
    if address == COMMIT:
        return 'commit', 0, 0
    if address == PART_ID:
        return 'part_id', 0, 0
    if PKT_COUNT <= address <= MISS_COUNT:
        return 'counter', address - PKT_COUNT, 0
    return 'unmapped', 0, 0


READABLE = {'bitmap', 'node', 'entry', 'program', 'stage', 'part_id', 'counter'}
WRITABLE = {'node', 'stage', 'commit'}
WIDE = {'bitmap': 8, 'entry': 2, 'program': 8}


def decode_paddr(paddr):
    """Return (region, detail) for a 20-bit APB address."""
    paddr &= 0xFFFFC
    if paddr < 0x1000:
        if paddr == BRIDGE_ID:
            return 'id', None
        if paddr == BRIDGE_STATUS:
            return 'status', None
        return 'unmapped', None
    if TENANT_BASE <= paddr <= TENANT_LAST:
        offset = paddr - TENANT_BASE
        return 'tenant', (offset >> 3, offset >> 2 & 1)
    if BROADCAST_BASE <= paddr < PARTITION_BASE:
        return 'broadcast', (paddr & 0xFFFF) >> 2
    if paddr >= PARTITION_BASE:
        return 'partition', ((paddr - PARTITION_BASE) >> 16, (paddr & 0xFFFF) >> 2)
    return 'unmapped', None


# partition tables

class Partition:
    def __init__(self):
        self.bitmap = [[None] * 8 for _ in range(256)]
        self.node = [None] * 256
        self.entry = [[None] * 2 for _ in range(512)]
        self.program = [[None] * 8 for _ in range(64)]
        self.stage = [None] * 8

    def table(self, name):
        return {'bitmap': self.bitmap, 'entry': self.entry, 'program': self.program}[name]

    def read_word(self, address):
        kind, index, word = decode_table(address)
        if kind == 'node':
            return self.node[index]
        if kind == 'stage':
            return self.stage[word]
        if kind in WIDE:
            return self.table(kind)[index][word]
        raise ValueError(kind)

    def commit(self, address):
        kind, index, _ = decode_table(address)
        self.table(kind)[index] = list(self.stage[:WIDE[kind]])

    def _known(self, value, what, keys, key):
        keys.add(key)
        if value is None:
            raise Unpredictable(f'walk reads unwritten {what}')
        return value

    def lookup_node(self, node, keys):
        return self._known(self.node[node], f'node {node}', keys, ('node', node))

    def lookup_bitmap(self, node, keys):
        keys.add(('bitmap', node))
        value = 0
        for number, item in enumerate(self.bitmap[node]):
            if item is None:
                raise Unpredictable(f'walk reads unwritten bitmap {node}')
            value |= item << (32 * number)
        return value

    def lookup_entry(self, entry, keys):
        return self._known(self.entry[entry][0], f'entry {entry}', keys, ('entry', entry))

    def lookup_program(self, program, used, keys):
        keys.add(('program', program))
        value = 0
        for number in used:
            item = self.program[program][number]
            if item is None:
                raise Unpredictable(f'walk reads unwritten word {number} of program {program}')
            value |= item << (32 * number)
        return value


# tenant match

def tenant_match(keys, acts, port, header):
    ethertype = header[12] << 8 | header[13]
    tagged = ethertype in (0x8100, 0x88A8)
    vlan = (header[14] << 8 | header[15]) & 0xFFF
    for index in range(TENANTS):
        key, act = keys[index], acts[index]
        if not act >> 31 & 1 or not act >> port & 1:
            continue
        mode = key >> 24 & 3
        if mode == 0:
            hit = True
        elif mode == 1:
            hit = tagged and ((vlan ^ key) & (key >> 12) & 0xFFF) == 0
        elif mode == 2:
            hit = not tagged
        else:
            hit = False
        if hit:
            return index, act >> 8 & 0xFF
    return None


# walk and extraction

@dataclass
class Parse:
    vector: bytes
    status: int
    keys: set
    cursors: list = field(default_factory=list)
    programs: list = field(default_factory=list)
    lookups: int = 0


def run_step(vector, header, base, moves, extractors):
    window = header[base:base + WINDOW_BYTES]
    written = {}
    for number in range(extractors):
        item = moves[number]
        if not item >> 15 & 1:
            continue
        source = item & 0x1F
        length = (item >> 5 & 7) + 1
        destination = item >> 8 & 0x3F
        for offset in range(length):
            target = destination + offset
            if target >= MOVE_LIMIT:
                continue
            position = source + offset
            value = window[position] if position < WINDOW_BYTES else 0
            written[target] = written.get(target, 0) | value
    for target, value in written.items():
        vector[target] = value


def step_fields(program):
    window_a = program & 0x7F
    window_b = program >> 8 & 0x7F
    next_program = program >> 16 & 0x3F
    moves_a = [program >> (32 + 16 * number) & 0xFFFF for number in range(6)]
    moves_b = [program >> (128 + 16 * number) & 0xFFFF for number in range(6)]
    return window_a, window_b, next_program, moves_a, moves_b


def program_words_used(extractors, step_b):
    used = [0] + [1 + number // 2 for number in range(extractors)]
    if step_b:
        used += [4 + number // 2 for number in range(extractors)]
    return sorted(set(used))


def parse(partition, header, tenant, root, framing=False, extractors=EXTRACTORS):
    """Walk and extraction of one packet with a tenant."""
    assert len(header) == HEADER_BYTES
    padded = bytes(header) + bytes(BEAT_BYTES)
    keys = set()
    node, cursor = root, 0
    cursors, programs, finals = [], [], []
    saturated = exception = terminal = False
    for _ in range(MAX_LOOKUPS):
        descriptor = partition.lookup_node(node, keys)
        bitmap = partition.lookup_bitmap(node, keys)
        lookahead = descriptor & 0x7F
        bit_offset = descriptor >> 7 & 7
        width = (descriptor >> 10 & 7) + 1
        child_base = descriptor >> 13 & 0x1FF
        position = min(cursor + lookahead, HEADER_BYTES - 1)
        pair = padded[position] << 8 | padded[position + 1]
        index = pair >> (16 - bit_offset - width) & ((1 << width) - 1)
        if bitmap >> index & 1:
            address = child_base + popcount(bitmap & ((1 << index) - 1))
        else:
            address = child_base + popcount(bitmap)
        entry = partition.lookup_entry(address % 512, keys)
        cursors.append(cursor)
        advance = entry >> 8 & 0x7F
        if cursor + advance > HEADER_BYTES - 1:
            saturated = True
        cursor = min(cursor + advance, HEADER_BYTES - 1)
        exception |= bool(entry >> 22 & 1)
        programs.append(entry >> 16 & 0x3F)
        finals.append(entry & 0xFF)
        node = entry & 0xFF
        terminal = bool(entry >> 15 & 1)
        if terminal:
            break
    lookups = len(programs)
    limit = lookups == MAX_LOOKUPS and not terminal

    # program words for k = 0 to 5
    values = []
    for number in range(MAX_LOOKUPS):
        if number >= lookups:
            programs.append(step_fields(values[-1])[2])
        used = program_words_used(extractors, number == 0)
        values.append(partition.lookup_program(programs[number], used, keys))

    # steps in time order: A0, B0, A1 .. A5
    vector = bytearray(VECTOR_BYTES)
    for number in range(MAX_LOOKUPS):
        window_a, window_b, _, moves_a, moves_b = step_fields(values[number])
        base_cursor = cursors[number] if number < lookups else cursor
        run_step(vector, padded, min(base_cursor + window_a, HEADER_BYTES - 1), moves_a, extractors)
        if number == 0:
            run_step(vector, padded, min(window_b, HEADER_BYTES - 1), moves_b, extractors)

    status = finals[-1] | tenant << 8 | lookups << 12
    status |= FLAG_FRAMING if framing else 0
    status |= FLAG_WALK_LIMIT if limit else 0
    status |= FLAG_SATURATED if saturated else 0
    status |= FLAG_EXCEPTION if exception else 0
    vector[MOVE_LIMIT:] = status.to_bytes(4, 'little')
    return Parse(bytes(vector), status, keys, cursors + [cursor], programs, lookups)


def no_tenant_vector(framing=False):
    status = FLAG_NO_TENANT | (FLAG_FRAMING if framing else 0)
    return bytes(MOVE_LIMIT) + status.to_bytes(4, 'little')


# ingress framing

@dataclass
class Packet:
    port: int
    start: int
    beats: dict
    framing: bool = False
    lost: bool = False
    vector: bytes = None
    keys: set = None
    parse: Parse = None

    @property
    def header(self):
        data = bytearray(HEADER_BYTES)
        for number, beat in self.beats.items():
            data[BEAT_BYTES * number:BEAT_BYTES * (number + 1)] = beat
        return bytes(data)


class Ingress:
    def __init__(self, port):
        self.port = port
        self.packets = []
        self.events = []
        self.reset()

    def reset(self):
        self.packet = None
        self.dropped = None
        self.last_start = None
        self.last_dropped = None

    def _count(self, cycle, name):
        self.events.append((cycle, self.port, name))

    def expire(self, cycle):
        packet = self.packet
        if packet is not None and cycle > packet.start + len(packet.beats):
            if len(packet.beats) < PACKET_BEATS and not packet.framing:
                packet.framing = True
                self._count(packet.start + len(packet.beats), 'framing')
            self.packet = None
        if self.dropped is not None and cycle > self.dropped[0] + self.dropped[1]:
            self.dropped = None

    def beat(self, cycle, sop, data):
        self.expire(cycle)
        if sop:
            if self.last_start is not None and cycle - self.last_start < SPACING:
                self._count(cycle, 'drops')
                if self.packet is not None and len(self.packet.beats) < PACKET_BEATS:
                    self.packet.framing = True
                    self._count(cycle, 'framing')
                self.packet = None
                self.dropped = [cycle, 1]
                self.last_dropped = cycle
                return
            assert self.packet is None
            self.packet = Packet(self.port, cycle, {0: bytes(data)})
            self.packets.append(self.packet)
            self.last_start = cycle
            self.dropped = None
            self._count(cycle, 'packets')
            return
        packet = self.packet
        if packet is not None and cycle == packet.start + len(packet.beats) \
                and len(packet.beats) < PACKET_BEATS:
            packet.beats[len(packet.beats)] = bytes(data)
            return
        if self.dropped is not None and cycle == self.dropped[0] + self.dropped[1] \
                and self.dropped[1] < PACKET_BEATS:
            self.dropped[1] += 1
            return
        for start in (self.last_start, self.last_dropped):
            if start is not None and cycle - start < PACKET_BEATS:
                raise Unpredictable(f'port {self.port} beat at {cycle} follows a gap inside a packet')
        self._count(cycle, 'framing')

    def finish(self):
        self.expire(math.inf)


# test case

@dataclass
class Op:
    kind: str
    address: int = 0
    data: int = 0
    strobe: int = 0xF
    value: int = 0
    certain_error: bool = False
    after_presetn: str = None
    lo: float = NEVER
    hi: float = NEVER
    end: float = NEVER
    error: int = 0
    expect: int = 0
    mask: int = 0
    counter: tuple = None


@dataclass
class Beat:
    port: int
    cycle: int
    sop: bool
    data: bytes


class Case:
    def __init__(self, name, extractors=EXTRACTORS):
        self.name = name
        self.extractors = extractors
        self.ops = []
        self.beats = []
        self.resets = []
        self._lo = self._hi = NEVER
        self._started = False
        self._presetn = None
        self.idle(16)
        self.read(BRIDGE_STATUS)
        self.read(BRIDGE_ID)

    # apb stream

    def _push(self, op):
        if op.kind in 'WR':
            if self._presetn is not None:
                first, settle = self._presetn
                if first:
                    op.after_presetn = 'first'
                    self._presetn = (False, settle)
                elif self._lo < settle:
                    op.after_presetn = 'settling'
                else:
                    self._presetn = None
            region, _ = decode_paddr(op.address)
            slow = region not in ('id', 'status', 'unmapped')
            low, high = TABLE_PCLKS if slow else BRIDGE_PCLKS
            op.lo, op.hi = self._lo, self._hi
            self._lo += low * PCLK_MIN
            self._hi += high * PCLK_MAX
        self.ops.append(op)
        return op

    def write(self, address, data, strobe=0xF, certain_error=False):
        return self._push(Op('W', address, data & 0xFFFFFFFF, strobe, certain_error=certain_error))

    def read(self, address, certain_error=False):
        return self._push(Op('R', address, certain_error=certain_error))

    def start(self):
        assert not self._started
        self._started = True
        self._lo, self._hi = 0, PCLK_MAX
        return self._push(Op('G'))

    def wait_until(self, cycle):
        assert self._started
        self._lo = max(self._lo, cycle)
        self._hi = max(self._hi, cycle) + 2 * PCLK_MAX
        return self._push(Op('A', value=cycle))

    def idle(self, pclks):
        self._lo += pclks * PCLK_MIN
        self._hi += (pclks + 1) * PCLK_MAX
        return self._push(Op('I', value=pclks))

    def apb_reset(self, pclks):
        assert pclks >= 2
        self._lo += pclks * PCLK_MIN
        self._hi += (pclks + 1) * PCLK_MAX
        self._presetn = (True, self._lo + PRESETN_SETTLE)
        return self._push(Op('P', value=pclks))

    def apb_bounds(self):
        """Earliest and latest clk cycle at which the next transfer can start."""
        return self._lo, self._hi

    # west streams

    def beat(self, port, cycle, sop, data):
        assert len(data) == BEAT_BYTES and cycle >= 0
        self.beats.append(Beat(port, cycle, bool(sop), bytes(data)))

    def packet(self, port, cycle, header, beats=PACKET_BEATS):
        header = bytes(header) + bytes(HEADER_BYTES - len(header))
        for number in range(beats):
            self.beat(port, cycle + number, number == 0,
                      header[BEAT_BYTES * number:BEAT_BYTES * (number + 1)])

    def core_reset(self, cycle, length):
        assert length >= 4
        self.resets.append((cycle, length))

    # evaluation

    def _frame(self):
        packets, events = [], []
        resets = sorted(self.resets)
        for port in range(PORTS):
            ingress = Ingress(port)
            beats = sorted((b for b in self.beats if b.port == port), key=lambda b: b.cycle)
            cycles = [b.cycle for b in beats]
            if len(set(cycles)) != len(cycles):
                raise ValueError(f'{self.name}: two beats in one cycle on port {port}')
            pending = list(resets)
            blind = None
            for item in beats:
                while pending and pending[0][0] <= item.cycle:
                    fall, length = pending.pop(0)
                    self._reset_ingress(ingress, fall)
                    blind = (fall, fall + length)
                if blind and blind[0] <= item.cycle <= blind[1]:
                    continue
                if blind and item.cycle <= blind[1] + RESET_BLIND:
                    raise Unpredictable(f'port {port} beat at {item.cycle} too soon after reset')
                ingress.beat(item.cycle, item.sop, item.data)
            for fall, _ in pending:
                self._reset_ingress(ingress, fall)
            ingress.finish()
            packets += ingress.packets
            events += ingress.events
        return packets, events

    @staticmethod
    def _reset_ingress(ingress, fall):
        ingress.expire(fall)
        for packet in ingress.packets:
            if packet.start < fall and not packet.lost:
                if packet.start >= fall - RESET_LOSE_FROM:
                    packet.lost = True
                elif packet.start > fall - RESET_KEEP_BEFORE:
                    raise Unpredictable(
                        f'port {ingress.port} packet at {packet.start} leaves while rst_n falls')
        ingress.reset()

    def _ready(self, lo, hi, end):
        """Core-ready seen by a transfer that decides in [lo, hi] and ends by end."""
        for fall, length in self.resets:
            rise = fall + length
            if end < fall:
                continue
            if lo >= fall + RESET_LOW_FROM and hi <= rise + RESET_LOW_UNTIL:
                return 0
            if lo >= rise + RESET_READY_AFTER:
                continue
            return None
        return 1

    def _keys(self, op):
        """Table keys that a write can change, for the packet conflict check."""
        if op.kind != 'W' or op.strobe != 0xF:
            return set()
        region, detail = decode_paddr(op.address)
        if region == 'tenant':
            return {('tenant',)}
        if region == 'broadcast':
            ports, address = range(PORTS), detail
        elif region == 'partition' and detail[0] < PORTS:
            ports, address = [detail[0]], detail[1]
        else:
            return set()
        kind, index, _ = decode_table(address)
        if kind == 'node':
            return {(port, 'node', index) for port in ports}
        if kind == 'commit':
            target, index, _ = decode_table(op.data & 0x3FFF)
            if target in WIDE:
                return {(port, target, index) for port in ports}
        return set()

    def _decide(self, op):
        """pslverr of a transfer, from its address, strobes and timing alone."""
        region, detail = decode_paddr(op.address)
        write = op.kind == 'W'
        op.target = None
        if region == 'unmapped':
            return 1
        if region in ('id', 'status'):
            op.target = (region,)
            return int(write)
        if write and op.strobe != 0xF:
            return 1
        if region == 'broadcast' and not write:
            return 1
        if region == 'tenant':
            op.target = ('tenant',) + detail
        else:
            if region == 'partition':
                port, address = detail
                if port >= PORTS:
                    return 1
                ports = [port]
            else:
                address = detail
                ports = list(range(PORTS))
            kind, index, word = decode_table(address)
            if kind == 'unmapped':
                return 1
            if write and kind not in WRITABLE or not write and kind not in READABLE:
                return 1
            if kind == 'commit' and decode_table(op.data & 0x3FFF)[0] not in WIDE:
                return 1
            op.target = ('table', ports, address, kind, index, word)

        # core-ready
        if op.certain_error or op.after_presetn == 'first':
            return 1
        if op.after_presetn == 'settling':
            raise Unpredictable(f'{self.name}: table access while core-ready rises after presetn')
        _, longest = TABLE_PCLKS
        ready = self._ready(op.lo, op.hi + DECISION_PCLKS * PCLK_MAX, op.hi + longest * PCLK_MAX)
        if ready is None:
            raise Unpredictable(f'{self.name}: table access at {op.lo}..{op.hi} near a core reset')
        return int(not ready)

    def _effect(self, op, state):
        """Read data of a transfer and its change to the tables, in transfer order."""
        partitions, tenant_keys, tenant_acts = state
        op.expect, op.mask = 0, 0
        if op.error:
            return
        write = op.kind == 'W'
        target = op.target
        if target[0] == 'id':
            op.expect, op.mask = ID_VALUE, 0xFFFFFFFF
        elif target[0] == 'status':
            ready = self._ready(op.lo, op.hi + DECISION_PCLKS * PCLK_MAX, op.end)
            if op.after_presetn is None and ready is not None:
                op.expect, op.mask = ready, 0x1
        elif target[0] == 'tenant':
            _, index, act = target
            table, mask = (tenant_acts, TENANT_ACT_MASK) if act else (tenant_keys, TENANT_KEY_MASK)
            if write:
                table[index] = op.data & mask
            else:
                op.expect, op.mask = table[index], 0xFFFFFFFF
        elif write:
            _, ports, address, kind, index, word = target
            for port in ports:
                partition = partitions[port]
                if kind == 'node':
                    partition.node[index] = op.data
                elif kind == 'stage':
                    partition.stage[word] = op.data
                else:
                    partition.commit(op.data & 0x3FFF)
        else:
            _, ports, address, kind, index, word = target
            if kind == 'part_id':
                op.expect, op.mask = self.extractors, 0x7
            elif kind == 'counter':
                op.counter = (ports[0], COUNTERS[index])
            else:
                value = partitions[ports[0]].read_word(address)
                if value is not None:
                    op.expect, op.mask = value, 0xFFFFFFFF

    def _timeline(self):
        """Start bounds of every transfer, with outcome-dependent durations."""
        lo, hi = NEVER, NEVER
        for op in self.ops:
            if op.kind == 'G':
                lo, hi = 0, PCLK_MAX
            elif op.kind == 'A':
                lo, hi = max(lo, op.value), max(hi, op.value) + 2 * PCLK_MAX
            elif op.kind in 'IP':
                lo += op.value * PCLK_MIN
                hi += (op.value + 1) * PCLK_MAX
            else:
                op.lo, op.hi = lo, hi
                op.error = self._decide(op)
                slow = op.target is not None and op.target[0] in ('tenant', 'table') and not op.error
                op.end = hi + (TABLE_PCLKS if slow else BRIDGE_PCLKS)[1] * PCLK_MAX
                lo += BRIDGE_PCLKS[0] * PCLK_MIN
                hi = op.end

    def evaluate(self):
        packets, events = self._frame()
        partitions = [Partition() for _ in range(PORTS)]
        tenant_keys, tenant_acts = [0] * TENANTS, [0] * TENANTS
        state = (partitions, tenant_keys, tenant_acts)
        live = sorted((p for p in packets if not p.lost), key=lambda p: (p.start, p.port))
        resets = sorted(self.resets)
        self._timeline()
        transfers = [op for op in self.ops if op.kind in 'WR']
        for op in transfers:
            op.potential = set() if op.error else self._keys(op)

        # transfers, resets and packets in time order
        queue = [(op.end, 0, number) for number, op in enumerate(transfers)]
        queue += [(fall, 1, number) for number, (fall, _) in enumerate(resets)]
        queue += [(packet.start - 2, 2, number) for number, packet in enumerate(live)]
        applied = 0
        for _, which, number in sorted(queue):
            if which == 0:
                assert number == applied
                self._effect(transfers[number], state)
                applied += 1
            elif which == 1:
                for index in range(TENANTS):
                    tenant_keys[index] = tenant_acts[index] = 0
            else:
                packet = live[number]
                self._parse(packet, state, events)
                self._check_conflict(packet, transfers[applied:])

        for op in transfers:
            if op.counter is not None:
                self._count(op, events)
        self.packets = live
        self.events = events
        return self

    def _parse(self, packet, state, events):
        partitions, tenant_keys, tenant_acts = state
        header = packet.header
        match = tenant_match(tenant_keys, tenant_acts, packet.port, header)
        if match is None:
            packet.vector = no_tenant_vector(packet.framing)
            packet.keys = {('tenant',)}
            events.append((packet.start, packet.port, 'misses'))
            return
        tenant, root = match
        result = parse(partitions[packet.port], header, tenant, root, packet.framing, self.extractors)
        packet.vector = result.vector
        packet.parse = result
        packet.keys = {('tenant',)} | {(packet.port,) + key for key in result.keys}

    def _check_conflict(self, packet, pending):
        for op in pending:
            if op.lo > packet.start + LATENCY + 1:
                break
            if op.potential & packet.keys:
                raise Unpredictable(
                    f'{self.name}: port {packet.port} packet at {packet.start} meets a table write '
                    f'to {sorted(op.potential & packet.keys)[0]}')

    def _count(self, op, events):
        # the specification does not say when a counter steps, so any time up to the release
        port, name = op.counter
        start = max([fall for fall, _ in self.resets if fall <= op.lo], default=NEVER)
        value = 0
        for cycle, where, what in events:
            if where != port or what != name or cycle < start or cycle > op.end:
                continue
            if cycle + COUNTER_SPREAD >= op.lo:
                return
            value += 1
        op.expect, op.mask = value & 0xFFFFFFFF, 0xFFFFFFFF

    # files

    def lines(self):
        apb = []
        for op in self.ops:
            if op.kind == 'W':
                apb.append(f'W {op.address:05x} {op.data:08x} {op.strobe:x} {op.error}')
            elif op.kind == 'R':
                apb.append(f'R {op.address:05x} {op.expect & op.mask:08x} {op.mask:08x} {op.error}')
            elif op.kind == 'G':
                apb.append('G')
            else:
                apb.append(f'{op.kind} {op.value}')
        stream = []
        for item in self.beats:
            data = int.from_bytes(item.data, 'little')
            stream.append((item.cycle, 1, item.port,
                           f'B {item.port} {item.cycle} {int(item.sop)} {data:064x}'))
        for fall, length in self.resets:
            stream.append((fall, 0, 0, f'X {fall} {length}'))
        beats = [text for *_, text in sorted(stream)]
        expect = []
        for packet in sorted(self.packets, key=lambda p: (p.start, p.port)):
            low = int.from_bytes(packet.vector[:BEAT_BYTES], 'little')
            high = int.from_bytes(packet.vector[BEAT_BYTES:], 'little')
            expect.append(f'V {packet.port} {packet.start + LATENCY} {low:064x} {high:064x}')
        return apb, beats, expect

    def counts(self):
        transfers = sum(1 for op in self.ops if op.kind in 'WR')
        return transfers, len(self.packets), len(self.beats)

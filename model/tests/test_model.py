import pytest

import cobia_model as cm
from cobia_model import (
    Case, Ingress, Partition, Unpredictable, entry_word, move, node_word, parse, program_word,
    tenant_act, tenant_key, tenant_match, words)


def header_by_hand():
    header = bytearray(index + 1 for index in range(128))
    header[12], header[13] = 0x86, 0xDD
    header[20] = 58
    return bytes(header)


def set_bitmap(partition, node, indices):
    bits = 0
    for index in indices:
        bits |= 1 << index
    partition.bitmap[node] = words(bits, 8)


def set_program(partition, program, value):
    partition.program[program] = words(value, 8)


def two_lookup_partition():
    partition = Partition()
    partition.node[5] = node_word(12, 7, 8, 100)
    set_bitmap(partition, 5, [0x00, 0x03, 0x6E, 0x80])
    partition.entry[102] = [entry_word(9, 14, False, 3), 0]
    partition.node[9] = node_word(6, 0, 8, 200)
    set_bitmap(partition, 9, [6, 17])
    partition.entry[201] = [entry_word(0x44, 8, True, 4), 0]
    partition.entry[202] = [entry_word(0x33, 40, True, 4, exception=True), 0]
    set_program(partition, 3, program_word(0, 20, 7, [move(0, 6, 0), move(12, 2, 6)], [move(0, 2, 6)]))
    set_program(partition, 4, program_word(8, 0, 7, [move(2, 4, 10), move(0, 1, 12), 0, 0,
                                                      move(0, 8, 0)]))
    set_program(partition, 7, program_word(0, 0, 7, [move(24, 3, 58)]))
    return partition


def test_walk_by_hand():
    # node 5 reads 0x86DD at byte 12, field bits 8..1 give 0x6E, two set bits below it
    # node 9 reads 58 at byte 20, a miss above 6 and 17, so the default entry 200 + 2
    result = parse(two_lookup_partition(), header_by_hand(), tenant=2, root=5)
    entries = sorted(key[1] for key in result.keys if key[0] == 'entry')
    assert entries == [102, 202]
    assert result.cursors == [0, 14, 54]
    assert result.lookups == 2
    assert result.status == 0x33 | 2 << 8 | 2 << 12 | 1 << 20


def test_bitmap_hit_after_miss_position():
    header = bytearray(header_by_hand())
    header[20] = 17
    result = parse(two_lookup_partition(), bytes(header), tenant=0, root=5)
    assert sorted(key[1] for key in result.keys if key[0] == 'entry') == [102, 201]
    assert result.status & 0xFF == 0x44


def test_extraction_by_hand():
    result = parse(two_lookup_partition(), header_by_hand(), tenant=2, root=5)
    expected = bytearray(64)
    expected[0:6] = bytes([1, 2, 3, 4, 5, 6])
    expected[6:8] = bytes([58, 22])
    expected[10:14] = bytes([25, 26, 27 | 23, 28])
    expected[58] = 79
    expected[60:64] = bytes([0x33, 0x22, 0x10, 0x00])
    assert result.vector == bytes(expected)
    assert result.programs == [3, 4, 7, 7, 7, 7]


def test_unwritten_table_is_unpredictable():
    partition = two_lookup_partition()
    partition.entry[202] = [None, None]
    with pytest.raises(Unpredictable):
        parse(partition, header_by_hand(), tenant=2, root=5)


def test_spacing_sequence():
    ingress = Ingress(0)
    data = bytes(32)
    plan = {0: 4, 5: 4, 10: 4, 16: 1, 17: 4, 24: 4, 29: 1, 30: 1, 31: 4}
    for start, beats in sorted(plan.items()):
        for number in range(beats):
            ingress.beat(start + number, number == 0, data)
    ingress.finish()
    assert [packet.start for packet in ingress.packets] == [0, 10, 17, 24, 31]
    counts = {}
    for _, _, name in ingress.events:
        counts[name] = counts.get(name, 0) + 1
    assert counts == {'packets': 5, 'drops': 4}


def test_spacing_cycles_and_counters():
    case = Case('spacing')
    case.start()
    for start in (0, 5, 10, 16, 17, 24):
        case.packet(0, 20 + start, bytes(128), beats=1 if start == 16 else 4)
    case.wait_until(200)
    case.read(cm.partition_paddr(0, cm.PKT_COUNT))
    case.read(cm.partition_paddr(0, cm.DROP_COUNT))
    case.read(cm.partition_paddr(0, cm.MISS_COUNT))
    case.evaluate()
    apb, beats, expect = case.lines()
    assert [int(line.split()[2]) for line in expect] == [67, 77, 84, 91]
    assert apb[-3:] == ['R 88044 00000004 ffffffff 0', 'R 88048 00000002 ffffffff 0',
                        'R 88050 00000004 ffffffff 0']


def test_cut_and_short_packets():
    ingress = Ingress(1)
    data = bytes(32)
    for cycle, sop in ((0, 1), (1, 0), (2, 1), (3, 0), (4, 0), (5, 0), (10, 1), (11, 0), (30, 0)):
        ingress.beat(cycle, sop, data)
    ingress.finish()
    assert [(packet.start, len(packet.beats), packet.framing) for packet in ingress.packets] == \
        [(0, 2, True), (10, 2, True)]
    assert sorted(name for _, _, name in ingress.events) == \
        ['drops', 'framing', 'framing', 'framing', 'packets', 'packets']


def test_first_beat_right_after_a_whole_packet():
    ingress = Ingress(3)
    for cycle in range(4):
        ingress.beat(cycle, cycle == 0, bytes(32))
    ingress.beat(4, 1, bytes(32))
    ingress.beat(5, 0, bytes(32))
    ingress.beat(9, 0, bytes(32))
    ingress.finish()
    assert [(packet.start, packet.framing) for packet in ingress.packets] == [(0, False)]
    assert sorted(name for _, _, name in ingress.events) == ['drops', 'framing', 'packets']


def test_beat_after_gap_is_unpredictable():
    ingress = Ingress(2)
    ingress.beat(0, 1, bytes(32))
    with pytest.raises(Unpredictable):
        ingress.beat(2, 0, bytes(32))


def test_tenant_modes_and_priority():
    keys = [tenant_key(0, 0, 3), tenant_key(0x123, 0xFF0, 1), tenant_key(0, 0, 2), tenant_key()]
    acts = [tenant_act(0xFF, 1), tenant_act(0x01, 2), tenant_act(0xFF, 3), tenant_act(0x80, 4)]
    keys += [0] * 12
    acts += [0] * 12
    tagged = bytearray(128)
    tagged[12:16] = bytes([0x88, 0xA8, 0x51, 0x2C])
    assert tenant_match(keys, acts, 0, tagged) == (1, 2)
    assert tenant_match(keys, acts, 1, tagged) is None
    assert tenant_match(keys, acts, 7, tagged) == (3, 4)
    tagged[12:14] = bytes([0x91, 0x00])
    assert tenant_match(keys, acts, 0, tagged) == (2, 3)


def test_table_write_during_walk_is_unpredictable():
    case = Case('conflict')
    case.write(cm.tenant_paddr(0, act=True), tenant_act(0xFF, 0, valid=False))
    case.start()
    case.packet(0, 10, bytes(128))
    case.wait_until(20)
    case.write(cm.tenant_paddr(0), tenant_key(0, 0, 2))
    with pytest.raises(Unpredictable):
        case.evaluate()


def test_apb_errors():
    case = Case('errors')
    case.write(cm.broadcast_paddr(cm.node_address(3)), 0x1234, strobe=0x7)
    case.write(cm.broadcast_paddr(cm.node_address(3)), 0x5678)
    case.read(cm.broadcast_paddr(cm.node_address(3)))
    case.read(cm.partition_paddr(4, cm.node_address(3)))
    case.write(cm.partition_paddr(4, cm.bitmap_address(3, 0)), 1)
    case.write(cm.partition_paddr(4, cm.COMMIT), cm.node_address(3))
    case.read(cm.partition_paddr(4, cm.COMMIT))
    case.write(cm.BRIDGE_STATUS, 0)
    case.read(0x01080)
    case.write(cm.tenant_paddr(2), 0xFFFFFFFF)
    case.read(cm.tenant_paddr(2))
    case.start()
    case.evaluate()
    apb, _, _ = case.lines()
    assert apb[3:] == [
        'W 7200c 00001234 7 1', 'W 7200c 00005678 f 0', 'R 7200c 00000000 00000000 1',
        'R c200c 00005678 ffffffff 0', 'W c0060 00000001 f 1', 'W c8020 00000803 f 1',
        'R c8020 00000000 00000000 1', 'W 00004 00000000 f 1', 'R 01080 00000000 00000000 1',
        'W 01010 ffffffff f 0', 'R 01010 03ffffff ffffffff 0', 'G']


def test_core_reset_losses():
    case = Case('reset')
    case.start()
    case.core_reset(200, 50)
    case.packet(0, 100, bytes(128))
    case.packet(1, 170, bytes(128))
    case.packet(2, 210, bytes(128))
    case.beat(3, 250, True, bytes(32))
    case.packet(3, 256, bytes(128))
    case.evaluate()
    assert [(packet.port, packet.start) for packet in case.packets] == [(0, 100), (3, 256)]
    late = Case('late')
    late.start()
    late.core_reset(200, 50)
    late.packet(0, 155, bytes(128))
    with pytest.raises(Unpredictable):
        late.evaluate()
    soon = Case('soon')
    soon.start()
    soon.core_reset(200, 50)
    soon.packet(0, 253, bytes(128))
    with pytest.raises(Unpredictable):
        soon.evaluate()

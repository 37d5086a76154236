import xtc_model as xtc


def configured_port():
    port = xtc.Port()
    for wire in range(xtc.WIRES):
        port.configure(xtc.write_packet(wire, 0, wire % 16) + xtc.write_packet(wire, 1, (7 * wire + 3) % 16))
    port.restarts.clear()
    return port


def test_present_value_writes_restart_nothing():
    port = configured_port()
    for wire in range(xtc.WIRES):
        assert port.write(wire, 0, wire % 16) == []
        assert port.write(wire, 1, (7 * wire + 3) % 16) == []
    port.configure(xtc.write_packet(31, 0, 9) + xtc.write_packet(31, 1, 4))
    port.restarts.clear()
    port.configure(xtc.write_packet(31, 0, 9) + xtc.write_packet(31, 1, 4))
    assert port.restarts == [[], []]


def test_unused_bits_play_no_part():
    port = configured_port()
    assert port.write(5, 0, 0x7FF0 | 5) == []
    assert port.write(5, 1, 0x0010 | port.tiles[5].phase) == []
    assert port.write(5, 0, 0x7FF0 | 6) == [5]
    assert port.tiles[5].skew == 6


def test_changed_value_restarts_that_tile_alone():
    port = configured_port()
    assert port.write(6, 0, 7) == [6]
    assert port.write(6, 1, port.tiles[6].skew) == [6]
    for bit in range(4):
        assert port.write(11, 1, port.tiles[11].phase ^ (1 << bit)) == [11]


def test_broadcast_restarts_the_tiles_that_change():
    port = configured_port()
    changed = [wire for wire in range(xtc.WIRES) if wire != 3]
    assert port.write(31, 0, 3) == changed
    assert [tile.skew for tile in port.tiles] == [3] * xtc.WIRES
    assert port.write(31, 0, 3) == []


def test_group_enable_restarts_on_a_change():
    port = xtc.Port()
    assert port.write(16, 2, 1) == [8, 9, 10, 11]
    assert port.write(16, 2, 1) == []
    assert port.write(16, 2, 0) == [8, 9, 10, 11]


def test_other_registers_never_restart():
    port = configured_port()
    port.configure(xtc.write_packet(31, 2, 3) + xtc.write_packet(4, 3, 0x15) + xtc.write_packet(4, 9, 100)
                   + xtc.write_packet(16, 5, 99) + xtc.write_packet(20, 0, 1))
    assert port.restarts == [[], [], [], [], []]

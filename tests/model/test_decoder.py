import xtc_model as xtc


def test_writes_reach_tiles_and_top():
    port = xtc.Port()
    port.configure(xtc.write_packet(5, 0, 9) + xtc.write_packet(5, 3, 0x7F) + xtc.write_packet(16, 6, 300))
    assert port.tiles[5].skew == 9 and port.tiles[5].adapt == 0x7F and port.tiles[5].leak == 15
    assert port.target[2] == 300


def test_broadcast_and_dropped_writes():
    port = xtc.Port()
    port.configure(xtc.write_packet(31, 2, 3) + xtc.write_packet(20, 2, 1) + xtc.write_packet(3, 6, 1))
    assert [tile.mu for tile in port.tiles] == [3] * 16


def test_mu_write_above_range_stores_largest():
    port = xtc.Port()
    port.configure(xtc.write_packet(7, 2, 7) + xtc.write_packet(8, 2, 5) + xtc.write_packet(9, 2, 4))
    assert [port.tiles[w].mu for w in (7, 8, 9)] == [4, 4, 4]


def test_integrator_sign_and_read_back():
    port = xtc.Port()
    port.configure(xtc.write_packet(2, 8 + 4, -300))
    assert port.tiles[2].integ[4] == -300
    assert port.configure(xtc.read_packet(2, 12)) == [(-300) & 0x7FFF]
    assert port.configure(xtc.read_packet(2, 9)) == [4096]


def test_reads_of_unused_places_return_zero():
    port = xtc.Port()
    words = xtc.read_packet(31, 0) + xtc.read_packet(17, 0) + xtc.read_packet(0, 5) + xtc.read_packet(16, 9)
    assert port.configure(words) == [0, 0, 0, 0]


def test_packet_alignment():
    port = xtc.Port()
    stray = [0x0005]
    aborted = [xtc.header(True, 0, 0)]
    port.configure(stray + aborted + xtc.write_packet(0, 1, 7) + stray)
    assert port.tiles[0].skew == 0 and port.tiles[0].phase == 7
    assert port.configure(xtc.read_packet(16, 4) + [0x0001]) == [128]
    assert port.tiles[0].skew == 0


def test_ignored_header_bits():
    port = xtc.Port()
    port.configure([xtc.header(True, 1, 2) | 0x1E0, 3])
    assert port.tiles[1].mu == 3

# Reference model self-checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from sbr_model import (  # noqa: E402
    MN, SN, MODE_MN_ONLY, MODE_SN_ONLY, MODE_SPLIT, OP_READ, OP_WRITE, TGT_PEER, TGT_SETUP, TGT_TOP_CNT,
    TGT_WINDOW, Peer, Policy, Router, Window, config_word, fold, header_checksum,
    partial_checksum, report_word, setup_data,
)


def configured_router(policy, next_count=0):
    router = Router()
    router.config(config_word(OP_WRITE, TGT_PEER, 0, data=Peer(0xC0A80001, 0xC0A800C7).word()))
    router.config(config_word(OP_WRITE, TGT_PEER, 1, data=Peer(0xC0A80002, 0xC0A800C8).word()))
    router.config(config_word(OP_WRITE, TGT_SETUP, 5, data=setup_data(next_count, policy, 0xA, 0xB)))
    return router


def test_checksum_of_known_header():
    # Sum by hand: 4500 + 4000 + 4011 + c0a8 + 0001 + c0a8 + 00c7 = 2_4729, folded 472b.
    partial = partial_checksum(0, 64, 0xC0A80001, 0xC0A800C7)
    assert partial == 0x472B
    assert header_checksum(partial, 0x73) == 0xB861

    router = configured_router(Policy(MODE_SPLIT, [0, 1]))
    egress = router.packet(5, 64)[0]
    header = egress.data[:20]
    assert header[:12].hex() == "4500007300004000401" + "1b861"
    words = [int.from_bytes(header[i:i + 2], "big") for i in range(0, 20, 2)]
    assert fold(sum(words)) == 0xFFFF


def test_window_after_setup():
    router = configured_router(Policy(MODE_SPLIT, [0, 1]))
    beat = router.config(config_word(OP_READ, TGT_WINDOW, 5, tag=9))[0].data
    word = int.from_bytes(beat, "little")
    assert word & 0xFFFFFFFF == 0x09000522
    empty = 0xFF << 24 | 32 << 48
    assert word >> 128 == empty | empty << 64
    assert Window().word() == empty


def test_leg_choice_by_estimate():
    # MN estimate 1 * 64 + 100 = 164, SN 0 * 64 + (300 >> 2) = 75, both eligible.
    router = configured_router(Policy(MODE_SPLIT, [0, 1], [1, 0], [0, 2]))
    bearer = router.bearer(5)
    bearer.windows[MN].bif = 100
    bearer.windows[SN].bif = 300
    egress = router.packet(5, 100)[0]
    assert egress.stream == "SN"
    assert bearer.windows[SN].bif == 304
    # The first packet loads the mean with its own length.
    assert bearer.windows[SN].mean == 4

    # SN at 76 against MN at 164, but SN is no longer eligible with dbs 4 (256 units).
    bearer.windows[SN].dbs = 4
    bearer.windows[SN].bif = 254
    assert router.packet(5, 100)[0].stream == "MN"

    # Neither leg eligible, so the lower estimate is taken as an overrun.
    bearer.windows[MN].dbs = 0
    before = router.banks[1].counters["overruns"]
    assert router.packet(5, 100)[0].stream == "SN"
    assert router.banks[1].counters["overruns"] == before + 1


def test_tie_goes_to_mn():
    router = configured_router(Policy(MODE_SPLIT, [0, 1]))
    streams = [router.packet(5, 1)[0].stream for _ in range(4)]
    assert streams == ["MN", "SN", "MN", "SN"]


def test_probe_and_retirement():
    router = configured_router(Policy(MODE_SN_ONLY, [0, 1]), next_count=0xFF - 130)
    for _ in range(128):
        router.packet(5, 1)
    bearer = router.bearer(5)
    assert bearer.windows[SN].in_flight() == 128
    assert bearer.bitmaps[SN] == (1 << 128) - 1

    # A full window in single-leg mode retires its oldest SN.
    egress = router.packet(5, 1)[0]
    assert egress.stream == "SN" and egress.data[43:46] == (128).to_bytes(3, "big")
    assert bearer.windows[SN].delivered == 0
    assert router.banks[1].counters["retired_sns"] == 1

    # In split mode the full leg is taken only at COUNT low byte 255.
    router.config(config_word(OP_WRITE, 1, 5, data=setup_data(0, Policy(MODE_SPLIT, [0, 1]), 0xA, 0xB)))
    assert bearer.next_count == 0xFE
    assert router.packet(5, 1)[0].stream == "MN"
    probe = router.packet(5, 1)[0]
    assert probe.stream == "SN" and probe.count == 0xFF
    assert router.banks[1].counters["retired_sns"] == 2
    assert router.packet(5, 1)[0].stream == "MN"


def test_both_windows_full():
    # Both legs hold 128 SNs, with estimates 128 and 64 + 128, so MN is taken and retires SN 0.
    router = configured_router(Policy(MODE_SPLIT, [0, 1], [0, 1]), next_count=7)
    bearer = router.bearer(5)
    for leg in (MN, SN):
        bearer.windows[leg].next_sn = 128
        bearer.windows[leg].bif = 128
        bearer.windows[leg].mean = 1
        bearer.bitmaps[leg] = (1 << 128) - 1
        bearer.outstanding[leg].update((sn, 1) for sn in range(128))
    egress = router.packet(5, 1)[0]
    assert egress.stream == "MN" and egress.data[43:46] == (128).to_bytes(3, "big")
    assert bearer.windows[MN].delivered == 0 and bearer.windows[MN].bif == 128
    counters = router.banks[1].counters
    assert (counters["retired_sns"], counters["overruns"]) == (1, 0)


def test_mean_settles_from_both_sides():
    # Rise from 2 units to 47, then fall back to 2: the mean must reach each exactly.
    router = configured_router(Policy(MODE_MN_ONLY, [0, 1]))
    window = router.bearer(5).windows[MN]
    router.packet(5, 64)
    assert window.mean == 2
    for _ in range(40):
        router.packet(5, 1500)
    assert window.mean == 47
    for _ in range(40):
        router.packet(5, 64)
    assert window.mean == 2


def test_report_acceptance():
    router = configured_router(Policy(MODE_SN_ONLY, [0, 1]))
    bearer = router.bearer(5)
    window = bearer.windows[SN]
    for _ in range(10):
        router.packet(5, 64)

    # The first packet loads the mean, and a constant length keeps it there.
    assert window.mean == 2

    # Deliver up to SN 4: F = 10 - 255 - 1 mod 256 = 10, D = 9 - 4 = 5, N = 4 - 255 mod 256 = 5.
    result = router.report(report_word(5, SN, 4, 60000))
    assert (result.accepted, result.outstanding, result.delivered) == (True, 5, 5)
    assert window.delivered == 4 and window.dbs == 29 and window.bif == 10
    assert bearer.bitmaps[SN] == 0b11111 << 5

    # Stale and future SNs are ignored and leave the window alone.
    for sn in (3, 10, 0xFFFFFF):
        assert not router.report(report_word(5, SN, sn, 0)).accepted
    assert router.banks[1].counters["reports_ignored"] == 3
    assert window.dbs == 29

    # A duplicate is accepted, delivers nothing and takes the new buffer size.
    result = router.report(report_word(5, SN, 4, 4 << 20))
    assert (result.accepted, result.delivered) == (True, 0)
    assert window.dbs == 1023
    result = router.report(report_word(5, SN, 9, 0))
    assert (result.accepted, result.delivered) == (True, 5)
    assert window.dbs == 0 and window.bif == 0 and bearer.exact_bif(SN) == 0


def test_illegal_operations_are_counted():
    router = Router()
    assert router.config(config_word(3, TGT_SETUP, 0)) == []
    assert router.config(config_word(OP_WRITE, TGT_WINDOW, 0)) == []
    assert router.config(config_word(OP_READ, 5, 0)) == []
    assert router.config(config_word(OP_READ, TGT_PEER, 64)) == []
    read = config_word(OP_READ, TGT_TOP_CNT, 0)
    assert len(router.config_packet([read, read], 48)) == 1
    response = router.config(read)[0]
    assert int.from_bytes(response.data, "little") >> 128 == 5 << 32


def run_all():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        print("running " + test.__name__)
        test()
    print("PASS %d model checks" % len(tests))


if __name__ == "__main__":
    run_all()

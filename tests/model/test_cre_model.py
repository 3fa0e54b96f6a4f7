import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cre_model as m  # noqa: E402


def test_maps_at_the_ends():
    assert m.old_map(0) == (0, 0)
    assert m.new_map(0) == (0, 0)
    assert m.old_map(0xFFFFFFFF) == (1, 0x7FFFFFFF)
    assert m.new_map(0xFFFFFFFF) == (0, 0x55555555)
    assert m.stripe_of(0xFFFFFFFF) == m.STRIPES - 1
    assert m.offset_of(0x120042) == 0x00042
    assert m.stripe_of(0x120042) == 9


def test_new_map_is_one_to_one():
    seen = set()
    for line in range(3 * 4096):
        location = m.new_map(line)
        assert location not in seen
        assert m.line_at_new(*location) == line
        seen.add(location)
        assert m.line_at_old(*m.old_map(line)) == line


def test_old_copy_under_a_new_location():
    assert m.old_copy_under(0) is None
    assert m.old_copy_under(1) is None
    assert m.old_copy_under(2) is None
    assert m.old_copy_under(3) == 2
    assert m.old_copy_under(4) == 3
    for line in range(3, 5000):
        under = m.old_copy_under(line)
        if line % 3 == 2:
            assert under is None
        else:
            assert under < line
            assert m.old_map(under) == m.new_map(line)


def test_start_gate_covers_every_overlap():
    for stripe_lines in (12, 16, 96):
        for stripe in range(64):
            lines = range(stripe * stripe_lines, (stripe + 1) * stripe_lines)
            under = {m.old_copy_under(line) // stripe_lines for line in lines if m.old_copy_under(line) is not None}
            lower = {s for s in under if s != stripe}
            assert all(s < m.start_gate(stripe) for s in lower)
            if stripe >= 2:
                assert m.start_gate(stripe) - 1 in under


def test_stripe_starts():
    events = m.stripe_starts(16 << m.STRIPE_BITS, limit=8)
    assert events == [("start", s) for s in range(16, 24)]
    events = m.stripe_starts(2 << m.STRIPE_BITS, limit=3)
    assert events == [("start", 2), ("complete", 2), ("start", 3)]
    events = m.stripe_starts(0, limit=4)
    assert events == [("start", 0), ("complete", 0), ("start", 1), ("complete", 1)]
    events = m.stripe_starts(0xFFFFFF00, limit=4)
    assert events == [("start", 32767), ("complete", 32767)]


def test_route_table():
    assert m.route(m.STATE_OLD, 5, 0, 0, True) == m.OLD
    assert m.route(m.STATE_NEW, 5, 0, 0, False) == m.NEW
    assert m.route(m.STATE_FLIGHT, 0x3F, 0x40, 0x44, True) == m.NEW
    assert m.route(m.STATE_FLIGHT, 0x42, 0x40, 0x44, True) == m.PARK
    assert m.route(m.STATE_FLIGHT, 0x42, 0x40, 0x44, False) == m.OLD
    assert m.route(m.STATE_FLIGHT, 0x44, 0x40, 0x44, True) == m.OLD
    assert m.mode_route(m.MODE_FILL) == m.OLD
    assert m.mode_route(m.MODE_THREE) == m.NEW


def test_pacing_and_rates():
    assert m.max_reads(1000, 16) == 252
    assert m.pace_taken(20) == 16
    assert m.pace_taken(0x3F) == 16
    assert abs(m.expected_copy_gbps(16, 1, 1) - 12.8) < 1e-9
    assert abs(m.expected_copy_gbps(16, 19, 20) - 12.8) < 1e-9
    assert abs(m.expected_copy_gbps(16, 3, 8) - 9.6) < 1e-9
    assert abs(m.expected_copy_gbps(12, 1, 2) - 9.6) < 1e-9
    assert abs(m.expected_copy_gbps(8, 1, 4) - 6.4) < 1e-9
    assert abs(m.expected_copy_gbps(8, 1, 1) - 6.4) < 1e-9
    assert abs(m.expected_copy_gbps(20, 1, 1) - 12.8) < 1e-9
    assert abs(m.gbps(5000, 20000) - 12.8) < 1e-9


def test_ring_node():
    node = m.RingNode()
    assert node.read(m.PACE) == 16
    out = node.frame(m.frame_value(0, 1, m.RESUME, 0x12345678))
    assert m.frame_fields(out) == (15, 1, m.RESUME, 0x12345678)
    assert node.read(m.RESUME) == 0x12345678
    out = node.frame(m.frame_value(0, 0, m.RESUME, 0))
    assert m.frame_fields(out) == (15, 0, m.RESUME, 0x12345678)
    out = node.frame(m.frame_value(0, 1, m.CONTROL, 3))
    assert node.read(m.CONTROL) == 1
    out = node.frame(m.frame_value(3, 1, m.PACE, 5))
    assert m.frame_fields(out) == (2, 1, m.PACE, 5)
    assert node.read(m.PACE) == 16
    out = node.frame(m.frame_value(15, 0, m.PACE, 7))
    assert m.frame_fields(out) == (15, 0, m.PACE, 7)
    short = m.frame_value(0, 1, m.PACE, 3)
    assert node.frame(short, length=20) == short
    assert node.read(m.PACE) == 16
    assert node.read(6) == 0


def test_migration_keeps_every_line():
    for seed in range(16):
        assert m.Migration(seed=seed).run() == []
        assert m.Migration(seed=seed, resume=21, stripes=5, streams=3).run() == []


def test_each_rule_is_needed():
    lines = {"same_line_parking": range(8), "lower_old_copy": range(8), "read_waits_lane_write": range(24),
             "write_waits_lane_request": range(24), "passed_latch": range(24)}
    for rule in m.Migration.RULES:
        checks = [r for r in m.Migration.RULES if r != rule]
        failing = [seed for seed in range(40)
                   if m.Migration(seed=seed, checks=checks, lane_lines=list(lines[rule])).run()]
        assert failing, rule


def test_core_reset_waits_for_control():
    core = m.Core()
    core.control(three=1, start=0)
    assert core.place(4) == (1, 1)
    core.reset()
    assert not core.takes_requests()
    assert core.place(4) is None
    # taken before the write, line 4 would reach channel 0 address 2, which holds line 6
    assert m.old_map(4) == (0, 2) and m.line_at_new(0, 2) == 6
    core.control(three=1, start=0)
    assert core.place(4) == (1, 1)
    core.reset()
    core.control(three=0, start=0)
    assert core.place(4) == (0, 2)


def test_start_over_migrated_memory_loses_lines():
    migration = m.Migration(seed=1)
    migration.memory = {m.new_map(line): migration.value[line] for line in range(migration.lines)}
    for line in range(migration.lines):
        migration.memory.setdefault(m.old_map(line), ("unknown", line))
    errors = migration.run()
    assert any("stale" in error for error in errors)


def test_cases_match_the_model(tmp_path):
    assert m.check_cases(ROOT / "tests" / "cases") == []
    m.write_cases(tmp_path)
    text = (tmp_path / "maps.hex").read_text().splitlines()
    text[3] = "0" * len(text[3])
    (tmp_path / "maps.hex").write_text("\n".join(text) + "\n")
    assert m.check_cases(tmp_path) == ["maps.hex differs from the model"]


if __name__ == "__main__":
    import tempfile
    for name, test in list(globals().items()):
        if name.startswith("test_"):
            if "tmp_path" in test.__code__.co_varnames[:test.__code__.co_argcount]:
                with tempfile.TemporaryDirectory() as folder:
                    test(pathlib.Path(folder))
            else:
                test()
            print("passed", name)

import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "flow"))
sys.path.insert(0, str(ROOT / "scripts"))

import floorplan  # noqa: E402
import ir_shifted  # noqa: E402

DIE, CORE = floorplan.read_outline(ROOT / "flow" / "floorplan.tcl")


def nets_by_place(array):
    return {(x, y): net for net, x, y in array}


def test_array_alternates_and_is_centred():
    array = floorplan.bump_array(DIE)
    assert len(array) == 20
    assert sum(net == "VDD" for net, _, _ in array) == 10
    places = nets_by_place(array)
    for (x, y), net in places.items():
        for neighbour in ((x + 50.0, y), (x, y + 50.0)):
            neighbour = tuple(round(value, 3) for value in neighbour)
            if neighbour in places:
                assert places[neighbour] != net, (x, y)
    xs = sorted({x for x, _ in places})
    ys = sorted({y for _, y in places})
    assert abs(xs[0] - (DIE[2] - xs[-1])) < 1e-6
    assert abs(ys[0] - (DIE[3] - ys[-1])) < 1e-6


def test_every_bump_is_fed_on_a_strap_of_its_own_net():
    straps = floorplan.m9_straps(CORE)
    points = floorplan.feed_points(floorplan.bump_array(DIE), straps)
    for net, x, _, moved in points:
        assert x in straps[net]
        assert abs(moved) <= floorplan.MESH_PITCH / 2
    assert {moved for net, _, _, moved in points if net == "VDD"} == {-2.101}
    assert {moved for net, _, _, moved in points if net == "VSS"} == {4.149}


def test_the_moved_array_keeps_every_bump_on_its_net():
    places = nets_by_place(floorplan.bump_array(DIE))
    moved = floorplan.bump_array(DIE, 25.0)
    assert len(moved) == 12
    assert sum(net == "VDD" for net, _, _ in moved) == 6
    for net, x, y in moved:
        origin = (round(x - 25.0, 3), round(y - 25.0, 3))
        if origin in places:
            assert places[origin] == net


def test_committed_sources_are_the_array_on_the_committed_grid():
    with open(ROOT / "flow" / "power_sources.toml", "rb") as source:
        listed = tomllib.load(source)["power"]["sources"]
    points = floorplan.feed_points(floorplan.bump_array(DIE), floorplan.m9_straps(CORE))
    for net in ("VDD", "VSS"):
        expected = sorted((x, y) for point_net, x, y, _ in points if point_net == net)
        assert sorted((x, y) for _, x, y in listed[net]) == expected


def write_layout(path, nets):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {round(DIE[2] * 1000)} {round(DIE[3] * 1000)} ) ;", f"SPECIALNETS {len(nets)} ;"]
    straps = floorplan.m9_straps(CORE)
    for net in nets:
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        for index, x in enumerate(straps[net]):
            keyword = "+ ROUTED" if index == 0 else "NEW"
            x = round(x * 1000)
            lines.append(f"      {keyword} M9 4000 + SHAPE STRIPE ( {x} 2151 ) ( {x} 171312 )")
        lines.append("    ;")
    lines += ["END SPECIALNETS", "END DESIGN"]
    path.with_suffix(".def").write_text("\n".join(lines) + "\n")
    return path.with_suffix(".odb")


def write_sources(path, points):
    text = "[power.sources]\n"
    for net in ("VDD", "VSS"):
        text += f"{net} = [" + ", ".join(f'["M9", {x}, {y}]' for point_net, x, y, *_ in points if point_net == net) + "]\n"
    path.write_text(text)
    return path


def run(tmp_path, db, sources, capsys):
    code = ir_shifted.main([str(db), "--sources", str(sources), "--saif", str(tmp_path / "none.saif"),
                            "--supply", "0.7", "--limit-pct", "2.4", "--power", "true", "--out", str(tmp_path / "out")])
    return code, capsys.readouterr().out


def test_shifted_run_refuses_sources_that_are_not_the_array(tmp_path, capsys):
    db = write_layout(tmp_path / "layout", ["VDD", "VSS"])
    columns = [(18.75, "VDD"), (50.0, "VSS")]
    per_rail = [(net, x, y) for x, net in columns for y in (11.67, 61.67)]
    code, out = run(tmp_path, db, write_sources(tmp_path / "old.toml", per_rail), capsys)
    assert code == 1
    assert "is not the bump array on this layout's M9 straps" in out


def test_shifted_run_fails_without_a_net_on_m9(tmp_path, capsys):
    db = write_layout(tmp_path / "layout", ["VDD"])
    points = floorplan.feed_points(floorplan.bump_array(DIE), floorplan.m9_straps(CORE))
    code, out = run(tmp_path, db, write_sources(tmp_path / "sources.toml", points), capsys)
    assert code == 1
    assert "the layout has no M9 straps of VSS" in out


def test_shifted_run_fails_when_the_tool_reports_no_drop(tmp_path, capsys):
    db = write_layout(tmp_path / "layout", ["VDD", "VSS"])
    points = floorplan.feed_points(floorplan.bump_array(DIE), floorplan.m9_straps(CORE))
    code, out = run(tmp_path, db, write_sources(tmp_path / "sources.toml", points), capsys)
    assert code == 1
    assert "VDD: 10 bumps; array moved 25 um in x and y: 6 bumps, fed -2.101 um" in out
    assert "IR SHIFTED FAIL: no drop for every rail" in out
    assert (tmp_path / "out" / "VSS.points").read_text().splitlines()[0] == "87.5 36.67"

# Density map tests

import csv
import json
import math
import subprocess
import sys
from pathlib import Path

import pytest

db = pytest.importorskip("klayout.db")

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "density"
BUILD = ROOT / "build" / "density" / "cases"
SCRIPT = ROOT / "scripts" / "density_map.py"

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22
PITCH = 10.0


def inside(cell_x, cell_y, box):
    return box[0] <= cell_x < box[2] and box[1] <= cell_y < box[3]


def square(cell_x, cell_y, density):
    side = PITCH * math.sqrt(density)
    centre_x = cell_x + PITCH / 2
    centre_y = cell_y + PITCH / 2
    return db.DBox(centre_x - side / 2, centre_y - side / 2, centre_x + side / 2, centre_y + side / 2)


def draw_case(name):
    """Draw a case as one square of fill per 10 um cell, sized for the cell's density."""
    spec = json.loads((CASES / f"{name}.json").read_text())
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"density_{name}")
    x1, y1, x2, y2 = spec["die"]
    top.shapes(layout.layer(189, 4)).insert(db.DBox(x1, y1, x2, y2))

    macros = []
    for macro in spec["macros"]:
        cell = layout.cell(macro["name"]) or layout.create_cell(macro["name"])
        cell.shapes(layout.layer(189, 4)).insert(db.DBox(*macro["box"]))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans()))
        macros.append((cell, macro))

    for layer, number in LAYERS.items():
        index = layout.layer(number, FILLER)
        columns = int(round((x2 - x1) / PITCH))
        rows = int(round((y2 - y1) / PITCH))
        for column in range(columns):
            for row in range(rows):
                cell_x = x1 + column * PITCH
                cell_y = y1 + row * PITCH
                target = top
                density = spec["background"].get(layer, 0.0)
                for region in spec["regions"]:
                    if inside(cell_x, cell_y, region["box"]) and layer in region["density"]:
                        density = region["density"][layer]
                for cell, macro in macros:
                    if inside(cell_x, cell_y, macro["box"]) and layer in macro["density"]:
                        target = cell
                        density = macro["density"][layer]
                if density > 0:
                    target.shapes(index).insert(square(cell_x, cell_y, density))

    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / f"{name}.gds"
    layout.write(str(path))
    return path


def run_map(name, *options):
    gds = draw_case(name)
    out = BUILD / "_".join((name,) + tuple(option.strip("-") for option in options if option.startswith("--")))
    result = subprocess.run([sys.executable, str(SCRIPT), str(gds), "--out", str(out), *options],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    print(result.stderr)
    return result, out


def failed_checks(stdout):
    lines = [line for line in stdout.splitlines() if line.startswith("density: FAIL")]
    if not lines:
        return set()
    return set(lines[-1].split(": ", 2)[2].split(", "))


def read_windows(out, layer):
    with open(out / "density_windows.csv", newline="") as handle:
        return [row for row in csv.DictReader(handle) if row["layer"] == layer]


# Clean layout

def test_good_case_passes():
    result, out = run_map("good")
    assert result.returncode == 0
    assert "density: PASS" in result.stdout
    assert "1 macro outlines (RM_IHPSG13_1P_256x64_c2_bm_bist)" in result.stdout

    for layer in LAYERS:
        picture = out / f"density_{layer}.png"
        assert picture.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"
        assert picture.stat().st_size < 200_000

    rows = read_windows(out, "Metal2")
    assert len(rows) == 16 * 8
    values = {(int(row["column"]), int(row["row"])): float(row["density_percent"]) for row in rows}
    assert values[(0, 0)] == pytest.approx(45.0, abs=0.05)
    assert values[(10, 5)] == pytest.approx(55.0, abs=0.05)
    assert values[(14, 1)] == pytest.approx(35.0, abs=0.05)


def test_uniform_layer_keeps_its_density():
    _, out = run_map("good")
    for row in read_windows(out, "TopMetal2"):
        assert float(row["effective_density_percent"]) == pytest.approx(40.0, abs=0.05)


def test_effective_density_lies_between_its_extremes():
    _, out = run_map("good", "--weighting", "box", "--planarization-length", "500")
    rows = read_windows(out, "Metal2")
    effective = [float(row["effective_density_percent"]) for row in rows]
    assert min(effective) > 35.0
    assert max(effective) < 55.0
    window = {(int(row["column"]), int(row["row"])): float(row["density_percent"]) for row in rows}
    values = {(int(row["column"]), int(row["row"])): float(row["effective_density_percent"]) for row in rows}
    around = [window[(10 + x, 5 + y)] for x in range(-2, 3) for y in range(-2, 3)]
    assert values[(10, 5)] == pytest.approx(sum(around) / 25, abs=0.02)


# Faulty layout

def test_bad_case_fails_on_each_fault():
    result, _ = run_map("bad")
    assert result.returncode == 1
    assert failed_checks(result.stdout) == {
        "SRAM edge Metal2",
        "keep-out Metal3",
    }


def test_missing_macros_fail():
    result, _ = run_map("good", "--macro-pattern", "NO_SUCH_MACRO_*")
    assert result.returncode == 1
    assert "SRAM edge Metal1" in failed_checks(result.stdout)


def test_missing_macros_accepted_when_asked():
    result, _ = run_map("good", "--macro-pattern", "NO_SUCH_MACRO_*", "--no-macros", "--keepout", "none")
    assert result.returncode == 0

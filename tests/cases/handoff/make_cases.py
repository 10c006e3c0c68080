#!/usr/bin/env python3
"""Bad hand-off views"""

import argparse
import re
from pathlib import Path

LATE_PS = 20
PORT = "adc_sample[100]"
EAST_PIN = "adc_strobe"


def late_arc(text):
    """Add LATE_PS to the setup of one port for a rising input."""
    start = text.index(f'pin("{PORT}")')
    setup = text.index("timing_type : setup_rising;", start)
    table = text.index("rise_constraint", setup)
    end = text.index("}", table)

    def later(match):
        return f"{float(match.group(0)) + LATE_PS / 1000:.5f}"

    values = re.sub(r"-?\d+\.\d+(?:e-?\d+)?", later, text[table:end].split("values", 1)[1])
    return text[:table] + text[table:end].split("values", 1)[0] + "values" + values + text[end:]


def east_pin(text, width):
    """Move one pin's shapes onto the east edge."""
    start = text.index(f"  PIN {EAST_PIN}\n")
    end = text.index(f"  END {EAST_PIN}\n", start)

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {width - (y2 - y1):g} 1000 {width:g} {1000 + x2 - x1:g} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", moved, text[start:end])
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)

    # time one arc late
    (out / "late_arc.lib").write_text(late_arc(Path(arguments.lib).read_text()))
    print(f"cases: late_arc.lib, the setup of {PORT} for a rising input {LATE_PS} ps late")

    # name a port that the top lacks
    sdc = Path(arguments.sdc).read_text()
    sdc += "set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {adc_sample[320]}]\n"
    (out / "unknown_port.sdc").write_text(sdc)
    print("cases: unknown_port.sdc, an input delay on adc_sample[320]")

    # move a pin to the east edge
    lef = Path(arguments.lef).read_text()
    width = float(re.search(r"SIZE (\S+) BY", lef).group(1))
    (out / "east_pin.lef").write_text(east_pin(lef, width))
    print(f"cases: east_pin.lef, {EAST_PIN} on the east edge")


if __name__ == "__main__":
    main()

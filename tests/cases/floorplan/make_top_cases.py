#!/usr/bin/env python3
# Top floorplan cases

import argparse
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan as check  # noqa: E402

ZERO_SUPPRESS_FLOPS = 5
RING_FLOPS = 2
HEAD_FLOPS = 2
ROW_REACH = 200.0
LANES = 4
SUPPLY_LAYERS = ("TopMetal1", "TopMetal2")

# defects of the bad case
CUT_CHAIN = 3
SYNCHRONIZER_CHAIN = 5
SYNCHRONIZER = r"u_reset_sync.release_stages\[0\]$_DFF_PN0_"
UNLATCHED_CHAIN = 2
WRONG_EDGE_PIN = "ring_in[0]"
KEEPOUT_CELL_CHAIN = 8
WIDE_LANE = "u_lane3"
WIDE_SHIFT = 15.0
ADC_BITS = 80
ADMISSION_TAKER = r"g_zero_suppress\[0\].u_zero_suppress.captured_drops\[0\]$_DFFE_PP0P_"
ADMISSION_TAKER_X = 400.0
STRAY_UNIT = 1
STRAY_SHIFT = 910.0
FIFO_DROP = 150.0


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match.group(1)


def component_of(layout, name):
    for component in layout.components:
        if component["name"] == name:
            return dict(component)
    sys.exit(f"no instance {name}")


def q_net(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", check.plain_name(name)) + "_q"


# Keep whole rows within ROW_REACH of the keep-out, which is all that the
# keep-out row check needs.
def near_rows(text, keepout, units):
    reach = [keepout[0] - ROW_REACH, keepout[1] - ROW_REACH, keepout[2] + ROW_REACH, keepout[3] + ROW_REACH]
    kept = []
    for line in text.splitlines():
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY \d+ STEP (\d+)", line)
        if match:
            x, y, count, step = (int(value) for value in match.groups())
            box = [x / units, y / units, (x + count * step) / units, y / units + check.ROW_HEIGHT]
            if check.overlaps(box, reach):
                kept.append(line)
    return kept


# Keep the supply straps on TopMetal1 and TopMetal2, without their vias.
def supply_straps(text):
    straps = {}
    for block in section(text, "SPECIALNETS").split("\n    - ")[1:]:
        net = block.split()[0]
        straps[net] = re.findall(rf"(?:\+ ROUTED|NEW) ((?:{'|'.join(SUPPLY_LAYERS)}) [1-9]\d* \+ SHAPE \w+ "
                                 r"\( \S+ \S+ \) \( \S+ \S+ \))", block)
    return straps


def chain_of(layout, bit):
    elements, error = check.trace_chain(layout, bit)
    if error:
        sys.exit(f"chain {bit} of the source {error}")
    return elements


# Deal the zero-suppress flops over the clk chains in columns from the west,
# two at the head of each chain and the rest at the tails.
def build_chains(flops, ring_flops):
    ordered = sorted(flops, key=lambda c: (c["x"], c["y"]))
    chains = []
    for bit in range(check.CLOCK_CHAINS):
        chains.append({"head": [c["name"] for c in ordered[HEAD_FLOPS * bit:HEAD_FLOPS * (bit + 1)]],
                       "latch": f"scan_lockup_{bit}", "tail": [], "cut": None})
    for bit, flop in enumerate(ordered[HEAD_FLOPS * check.CLOCK_CHAINS:]):
        chains[bit]["tail"].append(flop["name"])
    chains.append({"head": [c["name"] for c in ring_flops], "latch": f"scan_lockup_{check.CLOCK_CHAINS}",
                   "tail": [], "cut": None})
    return chains


def tie_of(layout, latch):
    net = layout.net_of[(latch, "RESET_B")]
    ties = [owner for owner, pin in layout.nets[net] if pin == "L_HI"]
    if not ties:
        sys.exit(f"no tie cell on {latch} RESET_B")
    return net, ties[0]


# Walk the chain from scan_in to scan_out. Each output names the net that it
# drives into the input after it.
def chain_nets(bit, chain, ties):
    nets = []
    links = [("PIN", f"scan_in[{bit}]", f"scan_in[{bit}]")]
    for flop in chain["head"]:
        links.append((flop, "SCD", None))
        links.append((flop, "Q", q_net(flop)))
    if chain["latch"]:
        links.append((chain["latch"], "D", None))
        links.append((chain["latch"], "Q", f"scan_lane_in_{bit}_0"))
    for lane in range(LANES):
        links.append((f"u_lane{lane}", f"scan_in[{bit}]", None))
        name = f"scan_lane_{bit}_{lane}" if lane < LANES - 1 else f"scan_lane_out_{bit}"
        links.append((f"u_lane{lane}", f"scan_out[{bit}]", name))
    for flop in chain["tail"]:
        links.append((flop, "SCD", None))
        links.append((flop, "Q", q_net(flop)))
    links.append(("PIN", f"scan_out[{bit}]", None))

    for index in range(0, len(links), 2):
        (driver, output, name), (load, pin, _) = links[index], links[index + 1]
        if chain["cut"] == index // 2:
            nets.append(f"    - {name} ( {driver} {output} ) + USE SIGNAL ;")
            nets.append(f"    - scan_cut_{bit} ( {load} {pin} ) + USE SIGNAL ;")
        else:
            nets.append(f"    - {name} ( {driver} {output} ) ( {load} {pin} ) + USE SIGNAL ;")
        if load == chain["latch"]:
            net, tie = ties[load]
            nets.append(f"    - {net} ( {tie} L_HI ) ( {load} RESET_B ) + USE SIGNAL ;")
    return nets


def clock_net(clock, chains):
    pins = [f"( PIN {clock} )"]
    for chain in chains:
        pins += [f"( {flop} CLK )" for flop in chain["head"] + chain["tail"]]
        if chain["latch"]:
            pins.append(f"( {chain['latch']} GATE_N )")
    return f"    - {clock} {' '.join(pins)} + USE SIGNAL ;"


def write_case(path, case, header, rows, straps, units):
    components = case["components"]
    nets = [clock_net("clk", case["chains"][:check.CLOCK_CHAINS]),
            clock_net("ring_clk", case["chains"][check.CLOCK_CHAINS:])]
    for bit, chain in enumerate(case["chains"]):
        nets += chain_nets(bit, chain, case["ties"])
    lines = header + rows + [f"COMPONENTS {len(components)} ;"]
    for c in components:
        lines.append(f"    - {c['name']} {c['master']} + {c['status']} "
                     f"( {round(c['x'] * units)} {round(c['y'] * units)} ) {c['orient']} ;")
    lines += ["END COMPONENTS", f"PINS {len(case['pins'])} ;"]
    lines += [block.rstrip("\n") for block in case["pins"].values()]
    lines += ["END PINS"] + case["blockages"] + [f"SPECIALNETS {len(straps)} ;"]
    for net, shapes in straps.items():
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {shape}" for index, shape in enumerate(shapes)]
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))
    print(f"wrote {path}: {len(components)} instances, {len(rows)} rows, {len(nets)} nets", flush=True)


def good_case(text, layout, settings):
    fifo_master = settings["fifo_master"]
    lanes = [c for c in layout.components if c["master"] == settings["lane_master"]]
    fifos = [c for c in layout.components if c["master"] == fifo_master]
    flops = [component_of(layout, rf"g_zero_suppress\[{unit}\].u_zero_suppress.previous_state\[{bit}\]$_DFFE_PP0P_")
             for unit in range(LANES) for bit in range(ZERO_SUPPRESS_FLOPS)]
    # one register of each unit that takes the grant, in the packer's block
    flops += [component_of(layout, rf"g_zero_suppress\[{unit}\].u_zero_suppress.captured_drops\[0\]$_DFFE_PP0P_")
              for unit in range(LANES)]
    # Take the ring chain's first flops other than synchronizer stages, which
    # would end a chain cut this short.
    ring_chain = chain_of(layout, check.CLOCK_CHAINS)
    ring_flops = [component_of(layout, name) for name in ring_chain
                  if layout.masters[name] in check.SCAN_FLOPS and not check.is_first_stage(name)][:RING_FLOPS]
    chains = build_chains(flops, ring_flops)

    ties = {}
    latches = []
    for chain in chains:
        net, tie = tie_of(layout, chain["latch"])
        ties[chain["latch"]] = (net, tie)
        latches += [component_of(layout, chain["latch"]), component_of(layout, tie)]

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        pins[block.split()[0]] = "    - " + block
    blockages = section(text, "BLOCKAGES").strip("\n").splitlines()
    components = flops + ring_flops + lanes + fifos + latches
    return {"components": components, "chains": chains, "ties": ties, "pins": pins,
            "blockages": [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"]}


def bad_case(good, layout, fifo_master, units):
    components = {c["name"]: dict(c) for c in good["components"]}
    chains = [dict(chain, head=list(chain["head"]), tail=list(chain["tail"])) for chain in good["chains"]]
    pins = dict(good["pins"])

    # Cut one chain after its first flop and hang its second on the next.
    # The balance check fails on the broken chain, since one flop more on
    # the next is within its spread.
    moved = chains[CUT_CHAIN]["head"].pop()
    chains[CUT_CHAIN + 1]["head"].insert(0, moved)
    chains[CUT_CHAIN]["cut"] = 1
    print(f"chain {CUT_CHAIN} cut after {check.plain_name(chains[CUT_CHAIN]['head'][0])}, "
          f"{check.plain_name(moved)} moved to chain {CUT_CHAIN + 1}", flush=True)

    # start a chain on a synchronizer's first stage
    components[SYNCHRONIZER] = component_of(layout, SYNCHRONIZER)
    chains[SYNCHRONIZER_CHAIN]["head"].insert(0, SYNCHRONIZER)
    print(f"chain {SYNCHRONIZER_CHAIN} starts on {check.plain_name(SYNCHRONIZER)}", flush=True)

    # drop a lockup latch and its tie cell
    latch = chains[UNLATCHED_CHAIN]["latch"]
    del components[latch]
    del components[good["ties"][latch][1]]
    chains[UNLATCHED_CHAIN]["latch"] = None
    print(f"chain {UNLATCHED_CHAIN} enters u_lane0 without {latch}", flush=True)

    # put one ring pin on the west edge
    pins[WRONG_EDGE_PIN] = re.sub(r"\+ PLACED \( -?\d+ -?\d+ \) \w+", "+ PLACED ( 500 1000440 ) E",
                                  pins[WRONG_EDGE_PIN])
    print(f"{WRONG_EDGE_PIN} on the west edge", flush=True)

    # put a tie cell in the keep-out
    tie = good["ties"][chains[KEEPOUT_CELL_CHAIN]["latch"]][1]
    components[tie].update(x=3900.0, y=102.06)
    print(f"{tie} in the keep-out", flush=True)

    # Widen the channel west of the last lane, and move its ADC pins with
    # it, so that only the channel fails.
    components[WIDE_LANE]["x"] += WIDE_SHIFT
    lane = int(WIDE_LANE[-1])
    for bit in range(ADC_BITS):
        name = f"adc_sample[{ADC_BITS * lane + bit}]"
        pins[name] = re.sub(r"\+ PLACED \( (-?\d+) (-?\d+) \)",
                            lambda m: f"+ PLACED ( {int(m.group(1)) + round(WIDE_SHIFT * units)} {m.group(2)} )",
                            pins[name])
    print(f"{WIDE_LANE} and its ADC pins {WIDE_SHIFT:.0f} um east", flush=True)

    # move one zero-suppress unit over the next lane
    prefix = f"g_zero_suppress[{STRAY_UNIT}]."
    for component in components.values():
        if check.plain_name(component["name"]).startswith(prefix):
            component["x"] += STRAY_SHIFT
    print(f"zero-suppress {STRAY_UNIT} over u_lane{STRAY_UNIT + 1}", flush=True)

    # put one unit's register that takes the grant back over its lane
    taker = components[ADMISSION_TAKER]
    taker.update(x=ADMISSION_TAKER_X)
    print(f"{check.plain_name(ADMISSION_TAKER)} at x = {ADMISSION_TAKER_X:.0f}, west of the FIFO's end", flush=True)

    # take the west FIFO macro out of the corner and flip the east one
    west, east = sorted((c for c in components.values() if c["master"] == fifo_master),
                        key=lambda c: c["x"])
    west["y"] -= FIFO_DROP
    east["orient"] = "FS"
    print(f"{check.plain_name(west['name'])} {FIFO_DROP:.0f} um south, {check.plain_name(east['name'])} FS", flush=True)

    return dict(good, components=list(components.values()), chains=chains, pins=pins)


def main():
    parser = argparse.ArgumentParser(description="Cut the placed top down to the floorplan check's cases.")
    parser.add_argument("--source", default=str(ROOT / "build" / "tcf_top" / "placed.def"), help="placed DEF of tcf_top")
    parser.add_argument("--lef", default=str(ROOT / "build" / "tcf_lane" / "tcf_lane.lef"), help="abstract of tcf_lane")
    args = parser.parse_args()

    # read the placed top
    check.load_flow(check.FLOW)
    _, blocks = check.read_lef_masters(check.KIT_LEFS + [Path(args.lef)])
    check.BLOCKS.update(blocks)
    settings = check.read_settings("tcf_top")
    text = Path(args.source).read_text()
    print(f"reading {args.source}", flush=True)
    layout = check.Def(args.source)

    # keep the header, the rows by the keep-out and the upper supply straps
    header = text[:text.index("\nROW ")].splitlines()
    rows = near_rows(text, settings["keepout"], layout.units)
    straps = supply_straps(text)

    good = good_case(text, layout, settings)
    write_case(HERE / "top_placed.def", good, header, rows, straps, layout.units)
    bad = bad_case(good, layout, settings["fifo_master"], layout.units)
    write_case(HERE / "top_bad.def", bad, header, rows, straps, layout.units)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Runs the floorplan check on the real DEF and on one bad copy for each item."""

import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")
sys.path.insert(0, os.path.dirname(CHECK))

import check_floorplan  # noqa: E402


def replace_once(text, old, new):
    if text.count(old) < 1:
        raise SystemExit(f"run_cases: {old!r} not found in the DEF")
    return text.replace(old, new, 1)


def net_statement(text, net):
    """Start and end of a net's statement in the NETS section."""
    nets = text.index("\nNETS ")
    match = re.compile(r"^    - " + re.escape(net) + r" ", re.M).search(text, nets)
    if not match:
        raise SystemExit(f"run_cases: net {net} not found")
    return match.start(), text.index(" ;\n", match.start())


def edit_net(text, net, remove=None, add=None):
    start, end = net_statement(text, net)
    statement = text[start:end]
    if remove:
        pattern = re.compile(r"\s*\( " + re.escape(remove[0]) + " " + re.escape(remove[1]) + r" \)")
        statement, count = pattern.subn("", statement, count=1)
        if count != 1:
            raise SystemExit(f"run_cases: {remove} is not on net {net}")
    if add:
        name_end = len(f"    - {net}")
        statement = statement[:name_end] + f" ( {add[0]} {add[1]} )" + statement[name_end:]
    return text[:start] + statement + text[end:]


def count_up(text, section, step):
    match = re.search(rf"^{section} (\d+) ;", text, re.M)
    return text[:match.start()] + f"{section} {int(match.group(1)) + step} ;" + text[match.end():]


def main():
    real_def, out = sys.argv[1:3]
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    text = open(real_def).read()

    # names the edits need
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef", f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
            f"{platform}/lef/fakeram_256x64.lef", f"{platform}/lef/fakeram7_64x256.lef"]
    liberty = [os.path.join(f"{platform}/lib/NLDM", name) for name in sorted(os.listdir(f"{platform}/lib/NLDM"))
               if re.match(r"asap7sc7p5t_SEQ_S?LVT_SS_nldm_.*\.lib$", name)]
    macros = check_floorplan.read_lef(lefs)
    design = check_floorplan.read_def(real_def)
    chains, problems, _ = check_floorplan.trace_chains(design, macros, check_floorplan.read_sequential(liberty))
    if problems:
        raise SystemExit(f"run_cases: the real DEF has broken chains: {problems[0]}")
    pin_net, port_net = check_floorplan.connections_of(design)
    banks = check_floorplan.macros_of(design, "fakeram_256x64")
    vectors = check_floorplan.macros_of(design, "fakeram7_64x256")
    clk_pin = re.search(r"^    - clk \+ NET clk .*?\+ FIXED \( (\d+) (\d+) \) N ;", text, re.M | re.S)

    def placement(name):
        component = design["components"][name]
        return f"- {name} {component['master']} + FIXED ( {component['x']} {component['y']} ) {component['orient']} ;"

    cases = {}

    # Every flop to the largest drive of its kind adds about 350 um2.
    cases["utilization"] = text.replace(" SDFHx1_ASAP7_75t_L + ", " SDFHx4_ASAP7_75t_L + ")

    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    cases["die and core"] = replace_once(text, die.group(0),
                                         f"DIEAREA ( 0 0 ) ( {die.group(1)} {int(die.group(2)) - 1000} ) ;")
    cases["aspect ratio"] = replace_once(text, die.group(0),
                                         f"DIEAREA ( 0 0 ) ( {die.group(1)} {int(die.group(2)) * 4 // 3} ) ;")

    top = int(die.group(2)) - int(clk_pin.group(2))
    cases["pins on the bottom edge"] = replace_once(
        text, clk_pin.group(0), clk_pin.group(0).replace(f"( {clk_pin.group(1)} {clk_pin.group(2)} ) N ;",
                                                         f"( {clk_pin.group(1)} {top} ) S ;"))

    cases["bank array"] = replace_once(text, placement(banks[1]), placement(banks[1]).replace(") N ;", ") FN ;"))
    cases["vector macros"] = replace_once(text, placement(vectors[0]),
                                          placement(vectors[0]).replace(") FN ;", ") N ;"))

    first_blockage = re.search(r"^BLOCKAGES \d+ ;\n(    - PLACEMENT RECT [^;]*;\n)", text, re.M)
    cases["keep-outs"] = count_up(text.replace(first_blockage.group(1), "", 1), "BLOCKAGES", -1)

    cases["macros placed"] = replace_once(text, placement(banks[0]), placement(banks[0]).replace("+ FIXED", "+ PLACED"))

    end_zero, end_one = port_net["scan_out[0]"], port_net["scan_out[1]"]
    swapped = edit_net(text, end_zero, remove=("PIN", "scan_out[0]"), add=("PIN", "scan_out[1]"))
    cases["scan chains"] = edit_net(swapped, end_one, remove=("PIN", "scan_out[1]"), add=("PIN", "scan_out[0]"))

    spare = chains[0][0]
    extra = f"    - spare_flop {design['components'][spare]['master']} + PLACED ( 50000 40000 ) N ;\n"
    cases["scan coverage"] = count_up(text.replace("END COMPONENTS\n", extra + "END COMPONENTS\n", 1), "COMPONENTS", 1)

    moved = chains[0][len(chains[0]) // 2]
    clock_net = pin_net[(moved, "CLK")]
    cases["chain clocks"] = edit_net(edit_net(text, clock_net, remove=(moved, "CLK")), port_net["ld_valid"],
                                     add=(moved, "CLK"))

    # The last 60 flops of chain 0 move to the end of chain 1.
    cut = len(chains[0]) - 60
    head_end = pin_net[(chains[0][cut - 1], "QN")]
    shorter = edit_net(text, head_end, remove=(chains[0][cut], "SI"), add=("PIN", "scan_out[0]"))
    shorter = edit_net(shorter, end_zero, remove=("PIN", "scan_out[0]"), add=("PIN", "scan_out[1]"))
    cases["chain lengths"] = edit_net(shorter, end_one, remove=("PIN", "scan_out[1]"), add=(chains[0][cut], "SI"))

    failures = 0

    def run(name, def_file, expect_fail, item, options=()):
        nonlocal failures
        result = subprocess.run([sys.executable, CHECK, def_file, *options], capture_output=True, text=True)
        failed_items = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if expect_fail:
            ok = result.returncode == 1 and any(line.startswith(f"FAIL  {item}:") for line in failed_items)
            shown = next((line for line in failed_items if line.startswith(f"FAIL  {item}:")),
                         (result.stdout + result.stderr).strip().splitlines()[-1:])
        else:
            ok = result.returncode == 0 and not failed_items
            shown = result.stdout.strip().splitlines()[-1:]
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {result.returncode}, {shown if isinstance(shown, str) else ' '.join(shown)}")

    run("real DEF", real_def, False, None)
    for item, bad in cases.items():
        path = os.path.join(out, item.replace(" ", "_") + ".def")
        open(path, "w").write(bad)
        run(f"bad {item}", path, True, item)

    # routing layers come from the flow scripts
    scripts = []
    for script in ("flow/slice/setup.tcl", "flow/slice/floorplan.tcl"):
        copy = os.path.join(out, os.path.basename(script))
        source = open(os.path.join(REPO, script)).read()
        if script.endswith("floorplan.tcl"):
            source = source.replace("set_routing_layers -signal M2-M6", "set_routing_layers -signal M2-M7", 1)
        open(copy, "w").write(source)
        scripts.append(copy)
    run("bad routing layers", real_def, True, "routing layers", ["--flow-scripts", *scripts])

    # unreadable input
    truncated = os.path.join(out, "truncated.def")
    open(truncated, "w").write(text[: text.index("\nNETS ") + 200])
    result = subprocess.run([sys.executable, CHECK, truncated], capture_output=True, text=True)
    ok = result.returncode == 1 and "ERROR" in result.stdout
    failures += not ok
    print(f"{'pass' if ok else 'FAIL'}  truncated DEF: exit {result.returncode}, {result.stdout.strip().splitlines()[0]}")

    total = len(cases) + 3
    print(f"check-floorplan-selftest: {total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

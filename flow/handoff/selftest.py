import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return position + 1
    raise SystemExit("unbalanced braces")


def pin_span(text, name):
    match = re.search(rf'^\s*pin\("{re.escape(name)}"\)', text, re.M)
    if not match:
        raise SystemExit(f"no pin {name} to doctor")
    return match.start(), group_end(text, match.start())


def drop_pin(text, name):
    start, end = pin_span(text, name)
    return text[:start] + text[end:]


def drop_setup(text, name):
    start, end = pin_span(text, name)
    body = text[start:end]
    position = 0
    while True:
        timing = re.search(r"^\s*timing\(\)", body[position:], re.M)
        if not timing:
            break
        first = position + timing.start()
        last = group_end(body, first)
        if "setup_" in body[first:last]:
            body = body[:first] + body[last:]
        else:
            position = last
    return text[:start] + body + text[end:]


def replace(text, old, new):
    if old not in text:
        raise SystemExit(f"nothing to doctor: {old!r}")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--kit-ss", nargs="+", required=True)
    parser.add_argument("--kit-ff", nargs="+", required=True)
    parser.add_argument("--kit-lefs", nargs="+", required=True)
    parser.add_argument("--tile-source", required=True, help="the tile's layout folder")
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--tile-report", required=True, help="the tile's sign-off report")
    parser.add_argument("--top-design", required=True)
    parser.add_argument("--timer-env", nargs="+", required=True, help="NAME=VALUE settings of the tile's readback")
    args = parser.parse_args()

    work = os.path.join(args.scratch, "selftest")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    tile = os.path.join(args.package, "xtc_tile")
    top = os.path.join(args.package, "xtc_top")
    scripts = {name: os.path.join(HERE, name) for name in os.listdir(HERE)}

    def path(name):
        return os.path.join(work, name)

    def write(name, text):
        with open(path(name), "w") as handle:
            handle.write(text)
        return path(name)

    def read(name):
        with open(name) as handle:
            return handle.read()

    results = []

    def expect(case, expected, command, env=None):
        run = subprocess.run(command, capture_output=True, text=True, env=env)
        lines = [line for line in run.stdout.splitlines() if ": FAIL " in line]
        hit = run.returncode == 1 and any(re.search(expected, line) for line in lines)
        results.append(hit)
        print(f"selftest {case}: {'failed as expected' if hit else 'NOT CAUGHT'} (exit {run.returncode})")
        for line in lines[:3]:
            print(f"    {line}")

    # OPERATING CONDITIONS
    expect("view of another corner", r"differs from the kit's",
           ["python3", scripts["liberty_conditions.py"], "--view", os.path.join(tile, "xtc_tile_ff.lib"),
            "--out", path("conditions.lib"), "--corner", "SS", "--kit", *args.kit_ss])
    headless = "\n".join(read(os.path.join(args.tile_source, "views", "xtc_tile_ss.lib")).splitlines()[30:])
    expect("view without a header", r"no library header",
           ["python3", scripts["liberty_conditions.py"], "--view", write("headless.lib", headless),
            "--out", path("conditions.lib"), "--corner", "SS", "--kit", *args.kit_ss])

    # SIGN-OFF RUN
    import json
    with open(args.tile_report) as handle:
        report = json.load(handle)
    tile_gds = os.path.join(args.tile_source, "final.gds")
    report["inputs"][tile_gds] = "0" * 64
    write("report.json", json.dumps(report))
    expect("sign-off report that read another GDS", r"is not the file that",
           ["python3", scripts["manifest.py"], "--level", "xtc_tile", "--package", tile, "--run", "tile_signoff_2",
            "--report", path("report.json"), "--runs", "runs/runs.csv", "--out", path("manifest.json"),
            "--release", "selftest", "--file", "xtc_tile.gds", "layout", "-", "-", tile_gds])
    del report["inputs"][tile_gds]
    write("report.json", json.dumps(report))
    expect("sign-off report of another layout folder", r"is not among the files that",
           ["python3", scripts["manifest.py"], "--level", "xtc_tile", "--package", tile, "--run", "tile_signoff_2",
            "--report", path("report.json"), "--runs", "runs/runs.csv", "--out", path("manifest.json"),
            "--release", "selftest", "--file", "xtc_tile.gds", "layout", "-", "-", tile_gds])
    report["verdict"] = "FAIL"
    write("report.json", json.dumps(report))
    expect("sign-off report without PASS", r"gives the verdict FAIL",
           ["python3", scripts["manifest.py"], "--level", "xtc_tile", "--check-run", "--run", "tile_signoff_2",
            "--report", path("report.json"), "--runs", "runs/runs.csv"])

    # GDS
    import klayout.db as db
    layout = db.Layout()
    layout.read(os.path.join(top, "xtc_top.gds"))
    cell = layout.top_cell()
    instance = next(instance for instance in cell.each_inst() if instance.cell.name == "xtc_tile")
    instance.delete()
    layout.write(path("xtc_top.gds"))
    expect("GDS with a tile missing", r"15 instances of xtc_tile",
           ["python3", scripts["gds_check.py"], "--level", "xtc_top", "--gds", path("xtc_top.gds"),
            "--lef", os.path.join(top, "xtc_top.lef"), "--netlist", os.path.join(top, "xtc_top.v"),
            "--macro", "xtc_tile", os.path.join(tile, "xtc_tile.lef")])

    # PORTS
    lef = replace(read(os.path.join(top, "xtc_top.lef")), "  PIN fab_clk\n    DIRECTION INPUT ;",
                  "  PIN fab_clk\n    DIRECTION OUTPUT ;")
    lib = read(os.path.join(top, "xtc_top_ss.lib"))
    reversed_bus = replace(lib, "bit_width : 384;\n    bit_from : 383;\n    bit_to : 0;",
                           "bit_width : 384;\n    bit_from : 0;\n    bit_to : 383;")
    start = lib.index('pin("fab_clk")')
    no_clock = lib[:start] + replace(lib[start:], "clock : true;", "")
    common = ["python3", scripts["port_check.py"], "--level", "xtc_top",
              "--ports", os.path.join(args.scratch, "xtc_top", "rtl_ports.json"), "--design", args.top_design]
    expect("LEF clock pin turned to output", r"LEF: fab_clk is output",
           common + ["--lef", write("xtc_top.lef", lef), "--lib", os.path.join(top, "xtc_top_ss.lib")])
    expect("Liberty bus order reversed", r"bus adc_sample has width, from, to \(384, 0, 383\)",
           common + ["--lef", os.path.join(top, "xtc_top.lef"), "--lib", write("bus_order.lib", reversed_bus)])
    expect("Liberty clock flag dropped", r"clock pins \['rx_clk'\]",
           common + ["--lef", os.path.join(top, "xtc_top.lef"), "--lib", write("no_clock.lib", no_clock)])
    signal_clock = replace(read(os.path.join(top, "xtc_top.lef")), "  PIN fab_clk\n    DIRECTION INPUT ;\n    USE CLOCK ;",
                           "  PIN fab_clk\n    DIRECTION INPUT ;\n    USE SIGNAL ;")
    expect("LEF clock pin with USE SIGNAL", r"LEF: clock fab_clk has USE SIGNAL, not USE CLOCK",
           common + ["--lef", write("signal_clock.lef", signal_clock), "--lib", os.path.join(top, "xtc_top_ss.lib")])

    # ABSTRACT CLOCK PINS
    with open(args.tile_design) as handle:
        design = json.load(handle)
    design["clocks"].append({"port": "ref_clk"})
    expect("design clock missing from the LEF", r"has no pin ref_clk",
           ["python3", scripts["lef_clock_pins.py"], "--lef", os.path.join(args.tile_source, "views", "xtc_tile.lef"),
            "--design", write("design.json", json.dumps(design)), "--macro", "xtc_tile", "--out", path("clock_pins.lef")])

    # SHIFT VIEW SESSIONS
    session = read(os.path.join(args.scratch, "xtc_tile", "views", "shift_ss.log"))
    view = os.path.join(args.scratch, "xtc_tile", "views", "xtc_tile_shift_ss.lib")
    shutil.copy(view, path("shift_ss.lib"))
    session = replace(session, f"handoff view {view} done", f"[WARNING STA-0366] port 'scan_enable' not found.\n"
                      f"handoff view {path('shift_ss.lib')} done")
    expect("shift view session with a warning", r"session: \[WARNING STA-0366\]",
           ["python3", scripts["view_log.py"], "--label", "shift view", "--log", write("shift_ss.log", session),
            "--view", path("shift_ss.lib")])

    # VIEW SMOKE TESTS
    tile_lib = read(os.path.join(tile, "xtc_tile_ss.lib"))
    smoke_tile = ["python3", scripts["view_smoke.py"], "--level", "xtc_tile", "--netlist", os.path.join(top, "xtc_top.v"),
                  "--top", "xtc_top", "--kit-libs", *args.kit_ss, "--kit-lefs", *args.kit_lefs,
                  "--waivers", scripts["unclocked_pins.txt"]]
    expect("tile view without pin eq_valid", r"port eq_valid not found",
           smoke_tile + ["--label", "view smoke", "--view", write("no_pin.lib", drop_pin(tile_lib, "eq_valid")),
                         "--log", path("no_pin.log")])
    expect("tile view without the setup arc of err_valid", r"input err_valid has no timing arc",
           smoke_tile + ["--label", "view smoke", "--view", write("no_setup.lib", drop_setup(tile_lib, "err_valid")),
                         "--log", path("no_setup.log")])
    top_lib = read(os.path.join(top, "xtc_top_ss.lib"))
    expect("top view without bit pt_out_data[5]", r"output pt_out_data\[5\] has no timing arc",
           ["python3", scripts["view_smoke.py"], "--label", "view smoke", "--level", "xtc_top",
            "--view", write("no_bit.lib", drop_pin(top_lib, "pt_out_data[5]")),
            "--netlist", os.path.join(args.scratch, "xtc_top", "xtc_top_wrapper.v"), "--top", "xtc_top_wrapper",
            "--kit-lefs", *args.kit_lefs, "--waivers", scripts["unclocked_pins.txt"], "--log", path("no_bit.log")])

    # RESOLVED SDC
    # The tile's resolve log is reused, and the doctored SDC goes through a readback session of its own.
    sdc = read(os.path.join(tile, "xtc_tile_func.resolved.sdc"))
    sdc = replace(sdc, "set_propagated_clock [get_clocks {rx_clk}]\n", "source /opt/signoff/sdc.tcl\n")
    env = dict(os.environ, **dict(setting.split("=", 1) for setting in args.timer_env),
               HANDOFF_STEP="readback", HANDOFF_RESOLVED=write("resolved.sdc", sdc))
    with open(path("readback.log"), "w") as log:
        subprocess.run(["openroad", "-threads", "3", "-no_splash", "-exit", scripts["resolve_sdc.tcl"]],
                       stdout=log, stderr=subprocess.STDOUT, env=env)
    expect("resolved SDC with a source line and no propagated clock", r"reaches outside the file",
           ["python3", scripts["sdc_readback.py"], "--label", "resolved sdc", "--resolved", path("resolved.sdc"),
            "--resolve-log", os.path.join(args.scratch, "xtc_tile", "sdc_func.resolve.log"),
            "--readback-log", path("readback.log"), "--kit-lefs", *args.kit_lefs])

    caught = sum(results)
    print(f"selftest: {caught} of {len(results)} doctored inputs caught")
    sys.exit(0 if caught == len(results) else 1)


if __name__ == "__main__":
    main()

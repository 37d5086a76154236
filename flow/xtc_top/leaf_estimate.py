import argparse
import json
import os
import re
import subprocess
import sys

# M6 and M7 at their default width, from the platform's extraction rules and setRC.tcl
M6_OHM_PER_UM = 11.8795
M7_OHM_PER_UM = 12.5095
M6_FF_PER_UM = 0.176146
M7_FF_PER_UM = 0.147030
DEFAULT_WIDTH = 32
TRUNK_MIN_UM = 10.0


def net_block(def_path, net):
    lines = open(def_path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if re.match(r"\s*- %s\s" % re.escape(net), line))
    end = start
    while not lines[end].rstrip().endswith(";"):
        end += 1
    return lines, start, end


def route_statements(block):
    text = " ".join(line.strip() for line in block)
    head, routed = text.split("+ ROUTED", 1)
    statements = [part.strip().rstrip(";").strip() for part in re.split(r"\bNEW\b", routed)]
    return head.strip(), [part for part in statements if part]


def write_block(head, statements, rule=None):
    if rule:
        head += " + NONDEFAULTRULE " + rule
        statements = [s if s in rule_statements else s.replace(" ", " TAPER ", 1) for s in statements]
    lines = ["    " + head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    lines[-1] += " ;"
    return lines


def segment(statement, layer):
    match = re.fullmatch(r"%s \( (\d+) (\d+) \) \( (\S+) (\S+) \)" % layer, statement)
    if not match:
        return None
    x0, y0, x1, y1 = match.groups()
    return int(x0), int(y0), int(x0 if x1 == "*" else x1), int(y0 if y1 == "*" else y1)


def long_segments(statements, layer):
    found = []
    for statement in statements:
        ends = segment(statement, layer)
        if ends and abs(ends[2] - ends[0]) + abs(ends[3] - ends[1]) >= TRUNK_MIN_UM * 1000:
            found.append((statement, ends))
    return found


# WIDE TRUNK
# A rule of the net's own widens the trunk's M6 segments, and every other segment keeps the default width.
WIDE_RULE = "LEAF_WIDE_M6"
rule_statements = set()


def add_rule(lines, width):
    layers = [("M1", 18, 18), ("M2", 18, 18), ("M3", 18, 18), ("M4", 24, 24), ("M5", 24, 24), ("M6", width, 72),
              ("M7", 32, 32), ("M8", 40, 40), ("M9", 40, 40), ("Pad", 40, 2000)]
    text = [f"    - {WIDE_RULE}"] + [f"      + LAYER {layer} WIDTH {w} SPACING {space}" for layer, w, space in layers]
    text.append("    ;")
    start = next(index for index, line in enumerate(lines) if line.startswith("NONDEFAULTRULES"))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NONDEFAULTRULES"))
    count = int(lines[start].split()[1]) + 1
    return lines[:start] + [f"NONDEFAULTRULES {count} ;"] + lines[start + 1:end] + text + lines[end:]


# REROUTED TRUNK
# The trunk leaves the driver's M5 riser at riser_x, runs east on M6 on the given tracks and drops on M7 at
# drop_x to the M6 wire that feeds the sinks at feed_y. With keep set the old trunk stays, as a second path.
def reroute(statements, tracks, riser_x, riser_y, drop_x, feed_y, removed, keep=False):
    kept = list(statements) if keep else [statement for statement in statements if statement not in removed]
    top = max(tracks)
    added = [f"M7 ( {drop_x} {feed_y} ) ( * {top} )", f"M6 ( {drop_x} {feed_y} ) VIA67"]
    if top != riser_y:
        added.append(f"M5 ( {riser_x} {riser_y} ) ( * {top} )")
    for track in tracks:
        added += [f"M6 ( {riser_x} {track} ) ( {drop_x} * )", f"M5 ( {riser_x} {track} ) VIA56",
                  f"M6 ( {drop_x} {track} ) VIA67"]
    return kept + [statement for statement in added if statement not in kept]


# PARASITICS OF ONE NET
# The net's D_NET is cut out of a full SPEF with the names it uses. Coupling capacitance is moved to ground at
# its own node, as the timer does with coupling that it is not asked to keep.
def cut_net(spef_path, net):
    header, names, body = [], {}, []
    index = None
    section = "header"
    with open(spef_path) as stream:
        for line in stream:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                header.append(line)
            elif section == "names":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = "nets"
                elif line.strip():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    if name.strip() == net:
                        index = key
                    continue
            if section == "nets":
                if line.startswith("*D_NET"):
                    if body:
                        break
                    if line.split()[1] == index:
                        body.append(line)
                elif body:
                    body.append(line)
                    if line.startswith("*END"):
                        break
    return header, names, index, body


def parse_net(body, index):
    ground, resistors, pins, mode = {}, [], set(), None
    for line in body:
        words = line.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            mode = words[0]
            continue
        if mode == "*CONN" and words[0] in ("*I", "*P"):
            pins.add(words[1])
        elif mode == "*CAP" and len(words) == 3:
            ground[words[1]] = ground.get(words[1], 0.0) + float(words[2])
        elif mode == "*CAP" and len(words) == 4:
            own = words[1] if words[1].startswith(index + ":") or words[1] in pins else words[2]
            ground[own] = ground.get(own, 0.0) + float(words[3])
        elif mode == "*RES":
            resistors.append([words[1], words[2], float(words[3])])
    return ground, resistors


def write_net(path, header, names, index, body, ground, resistors):
    conn = []
    mode = None
    for line in body:
        words = line.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            mode = words[0]
            continue
        if mode == "*CONN" and words:
            conn.append(line.rstrip("\n"))
    used = {index} | {node.split(":")[0] for node in ground} | {node.split(":")[0] for r in resistors for node in r[:2]}
    total = sum(ground.values())
    with open(path, "w") as stream:
        stream.writelines(header)
        stream.write("*NAME_MAP\n")
        for key in sorted(used, key=lambda key: int(key[1:])):
            stream.write(f"{key} {names[key]}\n")
        stream.write(f"\n*D_NET {index} {total:.6g}\n*CONN\n")
        stream.write("\n".join(conn) + "\n*CAP\n")
        for number, (node, value) in enumerate(ground.items(), 1):
            stream.write(f"{number} {node} {value:.6g}\n")
        stream.write("*RES\n")
        for number, (a, b, value) in enumerate(resistors, 1):
            stream.write(f"{number} {a} {b} {value:.6g}\n")
        stream.write("*END\n")
    return total


def trunk_resistors(resistors, lengths):
    chosen = []
    for length in lengths:
        expected = length * M6_OHM_PER_UM
        match = min(resistors, key=lambda r: abs(r[2] - expected))
        if abs(match[2] - expected) > 0.03 * expected:
            sys.exit(f"no resistor of the net matches the {length} um M6 segment ({expected:.1f} ohm expected)")
        chosen.append(match)
    return chosen


# SCALED TRUNK
# The extraction rules know M6 at its default width only, so a wider trunk is scaled here: its resistance goes
# with the width, and its capacitance with the ratio that the tripled trunk showed against the single one,
# taken linearly in width up to 160 nm, the triple's outer width.
def scaled(ground, resistors, chosen, r_factor, c_factor):
    ground = dict(ground)
    resistors = [list(r) for r in resistors]
    for a, b, value in chosen:
        for r in resistors:
            if r[0] == a and r[1] == b:
                r[2] = value * r_factor
        for node in (a, b):
            ground[node] *= c_factor
    return ground, resistors


def run(command, log, env):
    with open(log, "w") as stream:
        if subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env):
            sys.exit(f"{' '.join(command)} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--net", default="clknet_leaf_6_fab_clk_east")
    parser.add_argument("--signoff-report", help="the level's sign-off report.json, for its clock slew")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    env = dict(os.environ)
    signoff = None
    if args.signoff_report and os.path.exists(args.signoff_report):
        signoff = json.load(open(args.signoff_report))["figures"]["clock_slew_ps"]

    # TRUNK OF THE 2.0 ROUTE
    # The trunk is the net's long M6 segments and the M7 jogs between their ends.
    lines, start, end = net_block(args.def_path, args.net)
    head, statements = route_statements(lines[start:end + 1])
    trunk = long_segments(statements, "M6")
    lengths = [(abs(x1 - x0) + abs(y1 - y0)) / 1000 for statement, (x0, y0, x1, y1) in trunk]
    corners = {(x, y) for statement, (x0, y0, x1, y1) in trunk for x, y in ((x0, y0), (x1, y1))}
    riser_x, riser_y = min(corners)
    drop_x, feed_y = max(corners)
    removed = {statement for statement, ends in trunk}
    for statement in statements:
        ends = segment(statement, "M7")
        if ends and (ends[0], ends[1]) in corners and (ends[2], ends[3]) in corners:
            removed.add(statement)
            removed |= {f"M6 ( {ends[0]} {ends[1]} ) VIA67", f"M6 ( {ends[2]} {ends[3]} ) VIA67"}
    removed.add(f"M5 ( {riser_x} {riser_y} ) VIA56")
    for statement in statements:
        ends = segment(statement, "M7")
        if ends and abs(ends[0] - drop_x) <= 100 and min(ends[1], ends[3]) <= feed_y and max(ends[1], ends[3]) >= riser_y:
            column_x = ends[0]

    # VARIANTS
    # The free tracks and the drop column were read from the 2.0 DEF, over tile u_tile_g2_w3. Each variant is
    # extracted as sign-off extracts it, and the wide trunk also keeps its place on the 2.0 tracks.
    tracks = [int(v) for v in env.get("LEAF_TRACKS", "279952 280016 280080").split()]
    drop = int(env.get("LEAF_DROP_X", "216720"))
    wide = int(env.get("LEAF_WIDE_NM", "160"))
    rule_statements.update(statement for statement, ends in trunk)
    variants = {
        "2.0 route": (None, None),
        "x1 on the 2.0 track over the tile": (reroute(statements, [riser_y], riser_x, riser_y, column_x, feed_y, removed), None),
        "x1 rerouted over the tile": (reroute(statements, tracks[1:2], riser_x, riser_y, drop, feed_y, removed), None),
        "x2 parallel over the tile": (reroute(statements, tracks[0::2], riser_x, riser_y, drop, feed_y, removed), None),
        "2.0 route + x1 second path": (reroute(statements, tracks[1:2], riser_x, riser_y, drop, feed_y, removed, True), None),
        f"{wide} nm on the 2.0 tracks": (statements, wide),
    }

    # EXTRACTION
    spefs = {}
    base_spef = None
    for number, (name, (routed, width)) in enumerate(variants.items()):
        tag = f"v{number}"
        def_path = args.def_path
        if routed is not None:
            rule = WIDE_RULE if width else None
            text = lines[:start] + write_block(head, routed, rule) + lines[end + 1:]
            if width:
                text = add_rule(text, width)
            def_path = os.path.join(args.out, tag + ".def")
            with open(def_path, "w") as stream:
                stream.write("\n".join(text))
            with open(os.path.join(args.out, tag + "_route.txt"), "w") as stream:
                stream.write("\n".join(write_block(head, routed, rule)) + "\n")
        full = os.path.join(args.out, tag + "_full.spef")
        extract_env = dict(env, EXTRACT_DEF=def_path, EXTRACT_SPEF=full, EXTRACT_LEFS=args.tile_lef)
        run(["openroad", "-threads", args.threads, "-no_splash", "-exit", "flow/lib/extract_open.tcl"],
            os.path.join(args.out, tag + "_extract.log"), extract_env)
        header, names, index, body = cut_net(full, args.net)
        ground, resistors = parse_net(body, index)
        spefs[name] = (header, names, index, body, ground, resistors)
        if routed is None:
            base_spef = full
        else:
            os.remove(full)
            os.remove(def_path)

    # SCALED TRUNK
    # Sign-off's extraction rules hold M6 at its default width only, and the extractor orders a net's wires as a
    # tree, so a wider trunk keeps its resistance and a second path hangs as a stub. What the metal would do is
    # estimated on the 2.0 route: resistance goes with the width (or halves for two joined paths), and the
    # capacitance grows as the wide and the doubled extractions showed, linearly in width.
    header, names, index, body, ground, resistors = spefs["2.0 route"]
    chosen = trunk_resistors(resistors, lengths)
    base_total = sum(ground.values())
    trunk_ff = sum(ground[node] for r in chosen for node in r[:2])
    wide_ratio = 1 + (sum(spefs[f"{wide} nm on the 2.0 tracks"][4].values()) - base_total) / trunk_ff
    rerouted_ff = trunk_ff * (drop - riser_x) / 1000 / sum(lengths)
    double_ratio = 1 + (sum(spefs["x2 parallel over the tile"][4].values()) -
                        sum(spefs["x1 rerouted over the tile"][4].values())) / rerouted_ff
    rows = {f"{name}, extracted": (parts[4], parts[5]) for name, parts in spefs.items()}
    for width in (64, 96, wide):
        c_factor = 1 + (wide_ratio - 1) * (width - DEFAULT_WIDTH) / (wide - DEFAULT_WIDTH)
        rows[f"{width} nm on the 2.0 tracks, scaled"] = scaled(ground, resistors, chosen, DEFAULT_WIDTH / width, c_factor)
    rows["x2 parallel joined, scaled"] = scaled(ground, resistors, chosen, 0.5, double_ratio)
    rows["M7 in place, scaled"] = scaled(ground, resistors, chosen, M7_OHM_PER_UM / M6_OHM_PER_UM,
                                         M7_FF_PER_UM / M6_FF_PER_UM)

    pairs, caps = [], {}
    for number, (name, (g, r)) in enumerate(rows.items()):
        path = os.path.join(args.out, f"leaf_{number}.spef")
        caps[name] = write_net(path, header, names, index, body, g, r)
        pairs.append((f"row{number}", path))

    # TIMING
    results = os.path.join(args.out, "results.tsv")
    sta_env = dict(env, LEAF_DEF=args.def_path, LEAF_SPEF=base_spef, LEAF_NET=args.net,
                   LEAF_TILE_LEF=args.tile_lef, LEAF_TILE_LIB=args.tile_lib, LEAF_RESULTS=results,
                   LEAF_VARIANTS=" ".join(f"{a} {b}" for a, b in pairs))
    run(["openroad", "-threads", args.threads, "-no_splash", "-exit", "flow/xtc_top/leaf_estimate.tcl"],
        os.path.join(args.out, "sta.log"), sta_env)

    table = [line.rstrip("\n").split("\t") for line in open(results)][1:]
    report = [f"leaf net {args.net}",
              f"trunk: M6 {' + '.join(f'{length:.3f}' for length in lengths)} um, "
              f"{' + '.join(f'{r[2]:.1f}' for r in chosen)} ohm, {trunk_ff * 1e3:.2f} fF at its ends",
              f"capacitance ratio of the trunk: {wide} nm {wide_ratio:.2f}, two paths {double_ratio:.2f}", ""]
    report.append(f"{'variant':44} {'wire fF':>8} {'driver in':>10} {'driver out':>11} {'worst sink':>11} {'vs sign-off':>12}")
    for (name, parts), row in zip(rows.items(), table):
        delta = f"{float(row[3]) - signoff:+.2f}" if signoff else ""
        report.append(f"{name:44} {caps[name] * 1e3:8.2f} {row[1]:>10} {row[2]:>11} {row[3]:>11} {delta:>12}")
    report.append("")
    report.append(f"worst sink of the 2.0 route: {table[0][4]}")
    if signoff:
        report.append(f"sign-off clock slew at TT: {signoff} ps")
    with open(os.path.join(args.out, "leaf_estimate.txt"), "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()

"""Put the wiring of named nets from a routed DEF into another DEF of the same design."""
import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")


def net_entries(text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("SPLICE FAIL: no NETS section")
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    spans = []
    position = body_start
    for chunk in re.finditer(r"[^;]*;", text[body_start:end]):
        match = NET.match(chunk.group(0).lstrip("\n"))
        if not match:
            sys.exit(f"SPLICE FAIL: unparsed NETS entry near {chunk.group(0)[:60]!r}")
        name = match.group(1)
        entries[name] = chunk.group(0)
        spans.append((name, body_start + chunk.start(), body_start + chunk.end()))
        position = body_start + chunk.end()
    if text[position:end].strip():
        sys.exit("SPLICE FAIL: text after the last NETS entry")
    return entries, spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("SPLICE FAIL: no nets named")

    base_entries, spans = net_entries(base)
    routed_entries, _ = net_entries(routed)
    for name in names:
        if name not in base_entries:
            sys.exit(f"SPLICE FAIL: {name} is not a net of {args.base}")
        if name not in routed_entries:
            sys.exit(f"SPLICE FAIL: {name} is not a regular net of {args.routed}")
        if "+ ROUTED" in base_entries[name]:
            sys.exit(f"SPLICE FAIL: {name} still has wiring in {args.base}")
        if "+ ROUTED" not in routed_entries[name]:
            sys.exit(f"SPLICE FAIL: {name} has no wiring in {args.routed}")

    wanted = set(names)
    pieces = []
    last = 0
    for name, start, end in spans:
        if name in wanted:
            pieces.append(base[last:start])
            pieces.append(routed_entries[name])
            last = end
    pieces.append(base[last:])
    with open(args.out, "w") as out:
        out.write("".join(pieces))
    print(f"splice: wiring of {len(names)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()

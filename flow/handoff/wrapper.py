import argparse
import sys

from rtl_ports import rtl_ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="the level's RTL, written by yosys write_json")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = rtl_ports(args.ports, args.level)
    if not ports:
        sys.exit(f"wrapper: no ports of {args.level} in {args.ports}")

    lines = [f"module {args.level}_wrapper ({', '.join(ports)});"]
    for name, port in ports.items():
        span = f" [{port.msb}:{port.lsb}]" if port.bus else ""
        lines.append(f"  {port.direction}{span} {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {args.level} u_{args.level} (", connections, "  );", "endmodule", ""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrapper: {args.out} connects {len(ports)} ports of {args.level}")


if __name__ == "__main__":
    main()

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", required=True, help="regular expression of net names")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    pattern = re.compile(args.nets)

    chosen = set()
    scaled = 0
    in_map = False
    in_cap = False
    current = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and " " in line:
                index, name = line.split(None, 1)
                if pattern.search(name.strip()):
                    chosen.add(index)
            elif in_map and line.strip() and not line.startswith("*"):
                in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                current = fields[1] if fields[1] in chosen else None
                if current:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}\n"
                    scaled += 1
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*RES") or line.startswith("*END"):
                in_cap = False
            elif in_cap and current:
                fields = line.split()
                if len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * args.factor:g}\n"
            target.write(line)
    print(f"spef_scale: {scaled} nets scaled by {args.factor:g}")
    if scaled == 0:
        raise SystemExit("spef_scale: no net matches")


if __name__ == "__main__":
    main()

import argparse
import json
import re
import sys


def instance_span(text, name):
    """Start and end of one cell instance statement in a flat netlist."""
    escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"spoil_netlist: instance {name} not found")
    return match.start(), text.index(";", match.end())


def scd_net(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SCD\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"spoil_netlist: {name} has no SCD connection")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SCD nets of two flops in different chains swapped")
    parser.add_argument("chains", help="JSON of the good netlist, from scripts/scan_chains.py")
    parser.add_argument("netlist")
    parser.add_argument("spoiled")
    args = parser.parse_args()

    chains = [chain for chain in json.load(open(args.chains))["chains"] if chain["flops"]]
    if len(chains) < 2 or min(len(chain["flops"]) for chain in chains[:2]) < 8:
        sys.exit("spoil_netlist: need two chains of eight flops or more")
    early = chains[0]["flops"][len(chains[0]["flops"]) // 4]
    late = chains[1]["flops"][3 * len(chains[1]["flops"]) // 4]

    text = open(args.netlist).read()
    first = scd_net(text, early)
    second = scd_net(text, late)
    spans = sorted([(first, second[2]), (second, first[2])], key=lambda item: item[0][0], reverse=True)
    for (start, end, _), net in spans:
        text = text[:start] + net + text[end:]
    open(args.spoiled, "w").write(text)
    print(f"spoil_netlist: SCD of {early} (chain {chains[0]['index']}) and {late} "
          f"(chain {chains[1]['index']}) swapped")


if __name__ == "__main__":
    main()

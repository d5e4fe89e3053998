import argparse
import re


class SpliceError(Exception):
    pass


# DEF NETS
def read_nets(path):
    """The DEF as text before the NETS section, its entries by net name in order, and the rest."""
    with open(path) as layout:
        lines = layout.readlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = [line]
            entries[name] = current
            order.append(name)
        elif current is None:
            raise SpliceError(f"{path}: unparsed line in NETS: {line.strip()[:80]}")
        else:
            current.append(line)
    for name, entry in entries.items():
        if not entry[-1].rstrip().endswith(";"):
            raise SpliceError(f"{path}: net {name} does not end with a semicolon")
    return lines[:start + 1], entries, order, lines[end:]


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    return text.split(" + ")[0].rstrip(" ;")


def wiring(entry):
    text = " ".join(line.strip() for line in entry)
    at = text.find("+ ROUTED")
    return text[at:] if at >= 0 else ""


def read_list(path):
    names = []
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "net" or len(words) != 3:
                raise SpliceError(f"{path}: unparsed line: {line.strip()}")
            names.append(words[1])
    if not names:
        raise SpliceError(f"{path} names no net")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched design, the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch session's design with the changed nets routed")
    parser.add_argument("--nets", required=True, help="list of the changed nets")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        head, patched, order, tail = read_nets(arguments.patched)
        _, routed, _, _ = read_nets(arguments.routed)
        names = read_list(arguments.nets)
        for name in names:
            if name not in patched or name not in routed:
                raise SpliceError(f"net {name} is missing from the patched or the routed design")
            if wiring(patched[name]):
                raise SpliceError(f"net {name} still has wiring in the patched design")
            if connections(patched[name]) != connections(routed[name]):
                raise SpliceError(f"net {name} connects other pins in the routed design")
            if not wiring(routed[name]):
                raise SpliceError(f"net {name} has no wiring in the routed design")
            patched[name] = routed[name]
    except SpliceError as error:
        raise SystemExit(f"splice: {error}")

    with open(arguments.out, "w") as layout:
        layout.writelines(head)
        for name in order:
            layout.writelines(patched[name])
        layout.writelines(tail)
    print(f"spliced the wiring of {len(names)} nets into {len(order)} nets: {arguments.out}")


if __name__ == "__main__":
    main()

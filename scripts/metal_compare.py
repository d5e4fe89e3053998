import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_splice import SpliceError, connections, read_list, read_nets, wiring  # noqa: E402

ROUTING = ("li1", "met1", "met2", "met3", "met4", "met5")


# VIA LAYERS
def lef_vias(path):
    vias = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def def_vias(path):
    vias = {}
    with open(path) as layout:
        text = layout.read()
    match = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if match:
        for entry in match.group(1).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                layers = set()
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    layers.update(words[at + 1:at + 4])
                for index, word in enumerate(words):
                    if word in ("RECT", "POLYGON") and index + 1 < len(words):
                        layers.add(words[index + 1])
                vias[words[1]] = layers
    return vias


def pieces(text, vias):
    """Segments and vias of a net's wiring, each with the layers that it draws on."""
    result = []
    for statement in re.split(r"\+ ROUTED |\bNEW ", text):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        name = words[-1]
        if name in vias:
            layers = vias[name]
            result.append((tuple(sorted(layers)), " ".join(words)))
            if len([word for word in words if word == "("]) > 1:
                result.append(((layer,), " ".join(words[:-1])))
        else:
            result.append(((layer,), " ".join(words)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the released layout")
    parser.add_argument("--final", required=True, help="final DEF of the metal-only change")
    parser.add_argument("--nets", required=True, help="nets that the change may reroute")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the fixed vias")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()

    try:
        _, start, _, _ = read_nets(arguments.start)
        _, final, _, _ = read_nets(arguments.final)
        allowed = set(read_list(arguments.nets))
    except SpliceError as error:
        raise SystemExit(f"wiring check: {error} FAIL")
    vias = {}
    for path in arguments.lef:
        vias.update(lef_vias(path))
    vias.update(def_vias(arguments.start))
    vias.update(def_vias(arguments.final))

    faults = []
    rerouted = []
    clock_nets = [name for name, entry in start.items() if "+ USE CLOCK" in " ".join(entry)]
    clock_rerouted = []
    layers = {}
    added = []
    for name in sorted(set(start) | set(final)):
        if name not in start or name not in final:
            if name not in allowed or name not in final:
                faults.append(f"net {name} is only in the {'final' if name in final else 'start'} design")
            added.append(name)
            for piece in set(pieces(wiring(final.get(name, [])), vias)):
                for layer in piece[0]:
                    layers[layer] = layers.get(layer, 0) + 1
            continue
        old, new = start[name], final[name]
        if connections(old) != connections(new) and name not in allowed:
            faults.append(f"net {name} connects other pins, outside the change")
        if wiring(old) == wiring(new):
            continue
        rerouted.append(name)
        if name not in allowed:
            faults.append(f"net {name} is rerouted outside the change")
        if name in clock_nets:
            clock_rerouted.append(name)
        old_pieces = pieces(wiring(old), vias)
        new_pieces = pieces(wiring(new), vias)
        for piece in set(old_pieces) ^ set(new_pieces):
            for layer in piece[0]:
                layers[layer] = layers.get(layer, 0) + 1

    unknown = sorted(layer for layer in layers if layer not in ROUTING and not any(layer in group for group in vias.values()))
    if unknown:
        faults.append(f"wiring on unknown layers {unknown}")
    for layer in arguments.held:
        if layers.get(layer):
            faults.append(f"held layer {layer} changed in {layers[layer]} shapes")
    for name in clock_rerouted:
        faults.append(f"clock net {name} has other wiring than in the start design")

    print(f"nets compared {len(set(start) & set(final))}, rerouted {len(rerouted)}, new {len(added)}, "
          f"listed by the change {len(allowed)}")
    print(f"clock nets {len(clock_nets)}, rerouted {len(clock_rerouted)}")
    print("changed shapes by layer: " + (", ".join(f"{layer} {layers[layer]}" for layer in sorted(layers)) or "none"))
    if arguments.held:
        print(f"held layers: {' '.join(arguments.held)}")
    for fault in faults:
        print(f"{fault} FAIL")
    print("wiring check " + ("FAIL" if faults else "PASS"))
    if faults:
        raise SystemExit(1)


if __name__ == "__main__":
    main()

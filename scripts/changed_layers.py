#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# changed_layers.py  -  layers whose signal wiring differs between two DEFs
# ---------------------------------------------------------------------------
# Gives, for each routing and cut layer, how many routed shapes of the
# regular nets one DEF has that the other has not (both ways), so that a
# metal-only change can be given as the masks it alters. Cut layers come
# from the via definitions of the technology LEF and of each DEF. Special
# nets are left out: make base-digest-check and the sign-off command's
# frozen check judge them.
import argparse
import re
import sys
from collections import Counter


def lef_vias(path, vias):
    """Via name -> (cut layer) from the LEF's VIA definitions."""
    name = None
    layers = []
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name, layers = words[1], []
            elif name and words[:1] == ["LAYER"]:
                layers.append(words[1].rstrip(";"))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                cuts = [layer for layer in layers if re.match(r"^V\d", layer)]
                if cuts:
                    vias[name] = cuts[0]
                name = None


def def_wiring(path, vias):
    """Counter of (layer, shape) over the regular nets, and the DEF's vias."""
    shapes = Counter()
    section = None
    net = None
    via = None
    with open(path) as handle:
        for text in handle:
            words = text.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                elif via and "+" in words and "RECT" in words:
                    layer = words[words.index("RECT") + 1]
                    if re.match(r"^V\d", layer):
                        vias[via] = layer
                elif via and "+ LAYERS" in text:
                    cut = [word for word in words if re.match(r"^V\d", word)]
                    if cut:
                        vias[via] = cut[0]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                for key in ("ROUTED", "NEW", "FIXED", "COVER"):
                    if key in words:
                        rest = words[words.index(key) + 1:]
                        if not rest:
                            continue
                        layer = rest[0]
                        body = " ".join(rest[1:]).rstrip(";").strip()
                        names = [word for word in rest[1:] if word in vias or re.match(r"^(VIA|via|V\d)", word)]
                        shapes[(layer, net, body)] += 1
                        for name in names:
                            shapes[(("VIA", name), net, body)] += 1
                        break
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    vias = {}
    for lef in arguments.lef:
        lef_vias(lef, vias)
    base = def_wiring(arguments.base, vias)
    changed = def_wiring(arguments.changed, vias)
    gone, new = base - changed, changed - base
    count = Counter()
    nets = {}
    for side in (gone, new):
        for (layer, net, _), number in side.items():
            if isinstance(layer, tuple):
                layer = vias.get(layer[1])
                if layer is None:
                    print(f"FAIL: via {_} has no known cut layer", file=sys.stderr)
                    return 1
            count[layer] += number
            nets.setdefault(layer, set()).add(net)
    order = lambda name: (int(name[1:]), name[0] == "M")
    changed_layers = sorted(count, key=order)
    for layer in changed_layers:
        print(f"{layer:4} {count[layer]:6} shapes differ on {len(nets[layer])} nets")
    print(f"FIGURE masks_changed {len(changed_layers)}")
    print("changed layers: " + " ".join(changed_layers))
    return 0


if __name__ == "__main__":
    sys.exit(main())

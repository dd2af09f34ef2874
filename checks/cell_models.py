#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py  -  kit cell models for all three flavors
# ---------------------------------------------------------------------------
import pathlib
import re
import sys

# The kit ships simulation models for its RVT cells only. The LVT and SLVT
# cells have the same functions, so their models are the RVT ones renamed.
FLAVORS = ("L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUT.v")
    folder = pathlib.Path(sys.argv[1])
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no RVT models in {folder}")

    text = "\n".join(source.read_text() for source in sources)
    modules = re.findall(r"^module\s.*?^endmodule", text, re.S | re.M)
    if not modules:
        sys.exit("cell_models: no modules found")

    out = [text]
    for flavor in FLAVORS:
        for module in modules:
            out.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module, count=1))
    pathlib.Path(sys.argv[2]).write_text("\n".join(out) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVORS) + 1} flavors")


main()

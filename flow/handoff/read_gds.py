import sys

import pya


def main():
    layout = pya.Layout()
    layout.read(gds_path)
    tops = sorted(cell.name for cell in layout.top_cells())
    print(f"FACT top_cells {' '.join(tops)}")
    if tops != ["cru_chip"]:
        raise ValueError(f"top cells {tops}, expected cru_chip alone")
    box = layout.top_cell().dbbox()
    if box.empty():
        raise ValueError("cru_chip is empty")
    print(f"FACT size {box.width():g} {box.height():g}")
    print(f"FACT cells {layout.cells()}")


try:
    main()
except Exception as error:
    print(f"READBACK FAILED gds: {error}")
    sys.exit(1)
print("READBACK DONE gds")

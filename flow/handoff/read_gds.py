import sys

import pya


def main():
    layout = pya.Layout()
    layout.read(gds_path)
    tops = sorted(cell.name for cell in layout.top_cells())
    print(f"FACT top_cells {' '.join(tops)}")
    if tops != [design]:
        raise ValueError(f"top cells {tops}, expected {design} alone")
    box = layout.top_cell().dbbox()
    if box.empty():
        raise ValueError(f"{design} is empty")
    print(f"FACT size {box.width():g} {box.height():g}")
    print(f"FACT cells {layout.cells()}")


try:
    main()
except Exception as error:
    print(f"READBACK FAILED gds: {error}")
    sys.exit(1)
print("READBACK DONE gds")

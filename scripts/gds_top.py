import pya

layout = pya.Layout()
layout.read(gds)
print("top", " ".join(cell.name for cell in layout.top_cells()))
print("cells", layout.cells())

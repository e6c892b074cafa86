# Cover M7 over the whole die in a copy of the top's abstract, as if no track were left to the mesh
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
layer = re.search(r"^    LAYER M7\b[^\n]*\n((?:      RECT [^\n]*\n)+)", text, re.M)
if not size or not layer:
    sys.exit(f"top_lef_m7_blocked: no SIZE or no M7 obstruction in {source}")
whole = f"      RECT 0.000 0.000 {size.group(1)} {size.group(2)} ;\n"
open(target, "w").write(text[:layer.start(1)] + whole + text[layer.end(1):])
print(f"top_lef_m7_blocked: {layer.group(1).count('RECT')} M7 rectangles replaced by the whole die in {target}")

# ==============================================================================
# spare_picture.py
# DEF of the macros, pads and spare cells alone
# ==============================================================================

"""spare_picture.py INPUT_DEF OUTPUT_DEF

Keeps the components that are macros, pads, bond pads, pad fillers, corner
cells, spare cells or revision ties, and no net, so that a picture of the
result shows where the spares stand among the macros.
"""

import re
import sys

KEPT_NAMES = ("spare", "u_revision")
KEPT_CELLS = ("RM_", "sg13g2_IOPad", "bondpad", "sg13g2_Filler", "sg13g2_Corner")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"spare_picture.py: no {name} section")
    return start, end + len(f"\nEND {name}")


source, target = sys.argv[1:3]
text = open(source).read()

start, end = section(text, "COMPONENTS")
body = text[start:end - len("\nEND COMPONENTS")]
parts = re.split(r"(?m)(?=^    - )", body)
kept = []
for part in parts[1:]:
    fields = part.split()
    if any(word in fields[1] for word in KEPT_NAMES) or fields[2].startswith(KEPT_CELLS):
        kept.append(part)
spares = sum(1 for part in kept if any(word in part.split()[1] for word in KEPT_NAMES))
if spares == 0:
    sys.exit("spare_picture.py: no spare cell in the DEF")
head = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {len(kept)} ;", parts[0])
text = text[:start] + head + "".join(kept) + "\nEND COMPONENTS" + text[end:]

start, end = section(text, "NETS")
text = text[:start] + "\nNETS 0 ;\nEND NETS" + text[end:]
if "\nGROUPS " in text:
    start, end = section(text, "GROUPS")
    text = text[:start] + text[end:]

open(target, "w").write(text)
print(f"spare_picture.py: {spares} spare cells among {len(kept)} components")

"""A copy of the ECO's final DEF with three faults: a start register moved one site, a start inverter resized, and a
new flop, which the cell check must each report."""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# A start register one site to the right
register = re.search(r"^    - (u_page_ctl\.slot_state\S+) (SDFH\S+) \+ (?:SOURCE \S+ \+ )?PLACED \( (\d+) (\d+) \)", text, re.M)
old = register.group(0)
text = text.replace(old, old.replace(f"( {register.group(3)} ", f"( {int(register.group(3)) + 54} "), 1)

# A start inverter one size up
inverter = re.search(r"^    - (_\d+_) INVx1_ASAP7_75t_R ", text, re.M)
text = text.replace(inverter.group(0), inverter.group(0).replace("INVx1_", "INVx2_"), 1)

# A new flop in place of an ECO filler
filler = re.search(r"^    - (ECO_FILLER_\d+) FILLER_ASAP7_75t_L ", text, re.M)
text = text.replace(filler.group(0), f"    - eco_cell_flop SDFHx1_ASAP7_75t_R ", 1)

with open(target, "w") as handle:
    handle.write(text)
print(f"moved {register.group(1)}, resized {inverter.group(1)}, {filler.group(1)} made a flop")

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
clock_pins = {f"{instance}:clk" for instance in sys.argv[4:]}

# NAME MAP
names = {}
with open(source) as spef:
    mapping = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            mapping = True
        elif mapping and line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
            index, name = line.split()
            names[index] = name
        elif mapping and line.strip():
            break


def resolve(token):
    instance, _, pin = token.rpartition(":")
    return f"{names.get(instance, instance)}:{pin}"


# CLOCK NETS OF THE ROW
# Every resistor of a net that reaches one of the named partitions' clk pins is raised by the factor, so the row's
# partitions are clocked late while every net stays annotated.
scaled = 0
with open(source) as spef, open(target, "w") as out:
    block = []
    for line in spef:
        if line.startswith("*D_NET"):
            block = [line]
            continue
        if not block:
            out.write(line)
            continue
        block.append(line)
        if not line.startswith("*END"):
            continue
        fields = [entry.split() for entry in block]
        late = any(len(words) > 1 and words[0] in ("*I", "*P") and resolve(words[1]) in clock_pins for words in fields)
        section = ""
        for entry, words in zip(block, fields):
            if words and words[0].startswith("*"):
                section = words[0]
            if late and section == "*RES" and len(words) == 4:
                entry = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * factor:g}\n"
            out.write(entry)
        scaled += late
        block = []

if not scaled:
    sys.exit(f"flat_late_row: no net in {source} reaches {' '.join(sorted(clock_pins))}")
print(f"flat_late_row: raised the resistance of {scaled} clock nets by {factor:g} times in {target}")

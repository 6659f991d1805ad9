# Clock net detours
import re, sys

# routed length against pin spread of every USE CLOCK net in a DEF
path = sys.argv[1]
comps = {}
rows = []
text = open(path).read()
cstart = text.index("\nCOMPONENTS"); cend = text.index("END COMPONENTS")
for m in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[cstart:cend]):
    comps[m.group(1)] = (int(m.group(3)), int(m.group(4)))
nstart = text.index("\nNETS"); nend = text.index("END NETS")
for block in text[nstart:nend].split(";\n"):
    if "+ USE CLOCK" not in block:
        continue
    head = block.strip().split("+")[0]
    name = head.split()[1]
    pins = re.findall(r"\( (\S+) (\S+) \)", head)
    pts = [comps[c] for c, p in pins if c in comps]
    if len(pts) < 2:
        continue
    xs = [p[0] for p in pts]; ys = [p[1] for p in pts]
    hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
    length = 0
    for seg in re.findall(r"(?:ROUTED|NEW) (met\d|li1) ((?:\( [^)]*\) ?)+)", block):
        coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", seg[1])
        last = None
        for x, y in coords:
            if last is None:
                last = (int(x), int(y)); continue
            nx = last[0] if x == "*" else int(x)
            ny = last[1] if y == "*" else int(y)
            length += abs(nx - last[0]) + abs(ny - last[1])
            last = (nx, ny)
    rows.append((length / 1000.0, hpwl, len(pins), name))
rows.sort(key=lambda r: -(r[0] - 3 * r[1]))
print("clock nets:", len(rows))
for length, hpwl, count, name in rows[:12]:
    print(f"{name:32s} pins {count:3d}  routed {length:8.1f} um  pin spread {hpwl:7.1f} um  ratio {length / max(hpwl, 1):5.1f}")

import sys

REACH = float(sys.argv[3])
PITCH = float(sys.argv[4])


def read_registers(path):
    registers = []
    with open(path) as handle:
        for line in handle:
            name, x, y, domain = line.split()
            registers.append((name, float(x), float(y), domain))
    return registers


def read_sites(path):
    sites = []
    with open(path) as handle:
        for line in handle:
            x, y = line.split()
            sites.append((float(x), float(y)))
    return sites


registers = read_registers(sys.argv[1])
sites = read_sites(sys.argv[2])
if not registers or not sites:
    sys.exit("spare spread: no registers or no free lattice points")

# LATTICE POINTS IN REACH
index = {(round(x / PITCH), round(y / PITCH)): number for number, (x, y) in enumerate(sites)}
steps = int(REACH // PITCH) + 1
reach_of = []
for name, x, y, _ in registers:
    column, row = round(x / PITCH), round(y / PITCH)
    points = []
    for dx in range(-steps, steps + 1):
        for dy in range(-steps, steps + 1):
            number = index.get((column + dx, row + dy))
            if number is None:
                continue
            sx, sy = sites[number]
            if abs(sx - x) + abs(sy - y) <= REACH:
                points.append(number)
    if not points:
        sys.exit(f"spare spread: no free lattice point within {REACH} um of {name}")
    reach_of.append(points)

# GREEDY COVER
# Each centre is the free point that reaches the most registers not yet reached; ties go to the lowest point number.
count = [0] * len(sites)
registers_at = [[] for _ in sites]
for register, points in enumerate(reach_of):
    for number in points:
        count[number] += 1
        registers_at[number].append(register)
reached = [False] * len(registers)
centres = []
while not all(reached):
    best = max(range(len(sites)), key=lambda number: (count[number], -number))
    centres.append(best)
    for register in registers_at[best]:
        if reached[register]:
            continue
        reached[register] = True
        for number in reach_of[register]:
            count[number] -= 1

# GROUPS
# A group that reaches an hclk register within the 150 um rule gets a register on hclk as well.
for group, number in enumerate(centres):
    x, y = sites[number]
    hclk = any(domain == "hclk" and abs(rx - x) + abs(ry - y) <= 150.0 for _, rx, ry, domain in registers)
    print(f"{group} {x:.2f} {y:.2f} {1 if hclk else 0}")

import sys, math
src, dst = sys.argv[1], sys.argv[2]
unit = 1000.0
bin_um = 2.0
pitch = {'M2': 0.27/7, 'M3': 0.036, 'M4': 0.048, 'M5': 0.048, 'M6': 0.064, 'M7': 0.064}
horizontal = {'M2', 'M4', 'M6'}
adjust = {'M2': 0.3, 'M3': 0.3, 'M4': 0.15, 'M5': 0.15, 'M6': 0.15, 'M7': 0.15}
guides, macros, die = [], [], None
for line in open(src):
    f = line.split()
    if f[0] == 'MACRO': macros.append([float(v)/unit for v in f[1:]])
    elif f[0] == 'DIE': die = [float(v)/unit for v in f[1:]]
    else: guides.append((f[0], *[float(v)/unit for v in f[1:]]))
nx, ny = int(math.ceil(die[2]/bin_um)), int(math.ceil(die[3]/bin_um))
demand = {l: [[0.0]*nx for _ in range(ny)] for l in pitch}
for layer, x0, y0, x1, y1 in guides:
    if layer not in pitch: continue
    grid = demand[layer]
    for j in range(max(0,int(y0//bin_um)), min(ny, int(math.ceil(y1/bin_um)))):
        oy = min(y1, (j+1)*bin_um) - max(y0, j*bin_um)
        for i in range(max(0,int(x0//bin_um)), min(nx, int(math.ceil(x1/bin_um)))):
            ox = min(x1, (i+1)*bin_um) - max(x0, i*bin_um)
            # a guide carries one track along its direction, over the part of the bin it spans
            grid[j][i] += (ox if layer in horizontal else oy) / bin_um
def inside(x, y):
    return any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros)
ratio = [[0.0]*nx for _ in range(ny)]
total_cap = sum(bin_um / pitch[l] * (1 - adjust[l]) for l in pitch)
for j in range(ny):
    for i in range(nx):
        ratio[j][i] = sum(demand[l][j][i] for l in pitch) / total_cap
hot = sum(1 for r in ratio for v in r if v > 0.9)
print("bins", nx*ny, "max usage %.2f" % max(max(r) for r in ratio), "bins over 90%%: %d" % hot)
def colour(v):
    v = max(0.0, min(1.0, v))
    stops = [(0, (20, 20, 80)), (0.4, (0, 160, 160)), (0.7, (240, 220, 0)), (1.0, (230, 0, 0))]
    for (a, ca), (b, cb) in zip(stops, stops[1:]):
        if v <= b:
            t = (v - a) / (b - a)
            return tuple(int(ca[k] + t*(cb[k]-ca[k])) for k in range(3))
    return stops[-1][1]
with open(dst, 'wb') as out:
    out.write(b'P6 %d %d 255\n' % (nx, ny))
    for j in reversed(range(ny)):
        for i in range(nx):
            x, y = (i+0.5)*bin_um, (j+0.5)*bin_um
            edge = any((abs(x-m[0]) < bin_um/2 or abs(x-m[2]) < bin_um/2) and m[1] <= y <= m[3] or
                       (abs(y-m[1]) < bin_um/2 or abs(y-m[3]) < bin_um/2) and m[0] <= x <= m[2] for m in macros)
            out.write(bytes((255, 255, 255) if edge else colour(ratio[j][i])))

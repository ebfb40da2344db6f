# Worst port paths of a level flat and through its Liberty view, compared port by port. Prints one
# table row, ending in the number of faults, and each fault on stderr.
import sys

level, corner, flat_log, view_log, tolerance, listing, resets = sys.argv[1:8]
tolerance = float(tolerance)
resets = resets.split()


def ports(log):
    found = {}
    for line in open(log):
        fields = line.split()
        if fields and fields[0] == "PORT":
            found[fields[1]] = (fields[2], fields[3], fields[4])
    return found


flat, view = ports(flat_log), ports(view_log)
faults, paths, worst = [], 0, {"setup": (0.0, "-"), "hold": (0.0, "-")}
with open(listing, "w") as writer:
    for name in sorted(set(flat) | set(view)):
        if name not in flat or name not in view:
            faults.append((float("inf"), f"{name} is a port of only one of the two"))
            continue
        for index, side in ((1, "setup"), (2, "hold")):
            flat_slack, view_slack = flat[name][index], view[name][index]
            if flat_slack == "-" and view_slack == "-":
                continue
            if flat_slack == "-" or view_slack == "-":
                faults.append((float("inf"), f"{name} has a {side} path only {'flat' if view_slack == '-' else 'through the view'}"))
                continue
            gap = float(view_slack) - float(flat_slack)
            writer.write(f"{name} {flat[name][0]} {side} {flat_slack} {view_slack} {gap:.4f}\n")
            if name in resets:
                print(f"views: {level} {corner}: {name} {side} reads {gap:+.3f} ns through the view against flat, not judged",
                      file=sys.stderr)
                continue
            paths += 1
            if abs(gap) > abs(worst[side][0]):
                worst[side] = (gap, name)
            if abs(gap) > tolerance:
                faults.append((abs(gap), f"{name} {side} reads {gap:+.3f} ns through the view against flat"))
faults.sort(key=lambda fault: -fault[0])
faults = [message for _, message in faults]
for fault in faults[:10]:
    print(f"views: {level} {corner}: {fault}", file=sys.stderr)
if len(faults) > 10:
    print(f"views: {level} {corner}: {len(faults) - 10} more", file=sys.stderr)
print(f"{level:8} {corner:5} {len(flat):6} {paths:5} {worst['setup'][0]:8.3f} {worst['setup'][1]:40} "
      f"{worst['hold'][0]:8.3f} {worst['hold'][1]:40} {len(faults)}")

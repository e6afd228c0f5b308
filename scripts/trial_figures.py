#!/usr/bin/env python3
import re
import sys


# Cell counts by kind and routed wire length of a final DEF, for the trial records.
def main(path):
    units = 1000
    buffers = inverters = hold = spares = 0
    clusters = set()
    wire = 0
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if name.startswith("spare_c"):
                    spares += 1
                    cluster = re.match(r"spare_c\d{3}_", name)
                    if cluster:
                        clusters.add(cluster.group(0))
                elif master.startswith("sg13g2_buf_"):
                    buffers += 1
                elif master.startswith("sg13g2_inv_"):
                    inverters += 1
                elif master.startswith("sg13g2_dlygate"):
                    hold += 1
            elif section == "NETS":
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
                previous = None
                if re.search(r"(ROUTED|NEW)\s+\S+", line):
                    for x, y in points:
                        if previous is not None:
                            x = previous[0] if x == "*" else int(x)
                            y = previous[1] if y == "*" else int(y)
                            wire += abs(x - previous[0]) + abs(y - previous[1])
                        else:
                            x, y = int(x), int(y)
                        previous = (x, y)
    print(f"buffers {buffers} inverters {inverters} delay cells {hold} spare cells {spares} "
          f"clusters {len(clusters)} wire {wire / units / 1e6:.2f} m")


if __name__ == "__main__":
    main(sys.argv[1])

#!/usr/bin/env python3
import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("sites")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--candidate-bin", type=float, default=10.0)
    args = parser.parse_args()

    targets = set()
    candidates = set()
    with open(args.cells) as cells:
        for line in cells:
            x, y = map(float, line.split())
            targets.add(((int(x // args.bin) + 0.5) * args.bin, (int(y // args.bin) + 0.5) * args.bin))
            step = args.candidate_bin
            candidates.add(((int(x // step) + 0.5) * step, (int(y // step) + 0.5) * step))
    targets = sorted(targets)
    candidates = sorted(candidates)
    if not targets:
        raise SystemExit("no cells to cover")

    # COVER
    # Greedy set cover of the occupied bins. More sites go where the cells
    # are furthest from one, until the count that the area share asks for.
    reach = []
    for cx, cy in candidates:
        reach.append({index for index, (x, y) in enumerate(targets) if abs(x - cx) + abs(y - cy) <= args.radius})
    open_targets = set(range(len(targets)))
    chosen = []
    while open_targets:
        best = max(range(len(candidates)), key=lambda index: (len(reach[index] & open_targets), -index))
        if not reach[best] & open_targets:
            raise SystemExit("a cell is beyond every candidate site")
        chosen.append(best)
        open_targets -= reach[best]

    # PRUNE
    # Sites whose cells others cover go, and two sites whose own cells one
    # candidate covers become that one.
    def covered(chosen):
        return set().union(*(reach[index] for index in chosen)) if chosen else set()

    pruned = True
    while pruned:
        pruned = False
        for site in sorted(chosen, key=lambda index: (len(reach[index]), index)):
            if reach[site] <= covered([other for other in chosen if other != site]):
                chosen.remove(site)
                pruned = True
                break
    merged = True
    while merged:
        merged = False
        for first in range(len(chosen)):
            for second in range(first + 1, len(chosen)):
                rest = [site for index, site in enumerate(chosen) if index not in (first, second)]
                own = (reach[chosen[first]] | reach[chosen[second]]) - covered(rest)
                single = next((index for index in range(len(candidates)) if own <= reach[index]), None)
                if single is not None:
                    chosen = rest + [single]
                    merged = True
                    break
            if merged:
                break
    sites = [candidates[index] for index in chosen]

    # SPREAD
    def gap(point):
        return min(abs(point[0] - x) + abs(point[1] - y) for x, y in sites)

    while len(sites) < args.count:
        sites.append(max(candidates, key=lambda point: (gap(point), -point[0], -point[1])))

    with open(args.sites, "w") as out:
        for x, y in sites:
            out.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare sites: {len(sites)}, radius {args.radius:.0f} um, {len(targets)} occupied bins")


if __name__ == "__main__":
    main()

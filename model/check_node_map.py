import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from unimak_cse_model import BANKS, BANK_WORDS, CELLS, CHANNELS, GRID, node_map

HIGHEST_WORD = 489


# PLANTED FAULTS
def narrow_plane_map(i, j, k, l):
    bank, word = node_map(i, j, k, l)
    return bank, word - i


# Swapping two neighbours keeps the map one-to-one, so only the simplex test can catch it.
def swapped_pair_map(i, j, k, l):
    swap = {(0, 0, 0, 0): (0, 0, 0, 1), (0, 0, 0, 1): (0, 0, 0, 0)}
    return node_map(*swap.get((i, j, k, l), (i, j, k, l)))


def wide_plane_map(i, j, k, l):
    bank, word = node_map(i, j, k, l)
    return bank, word + 4 * i


FAULTS = {
    "words": narrow_plane_map,
    "banks": swapped_pair_map,
    "range": wide_plane_map,
}


def check(mapping):
    failures = []

    # ONE TO ONE PER BANK
    owner = {}
    highest = -1
    for node in itertools.product(range(GRID), repeat=CHANNELS):
        bank, word = mapping(*node)
        if not 0 <= bank < BANKS or not 0 <= word < BANK_WORDS:
            failures.append(f"node {node} maps outside the banks: bank {bank} word {word}")
            continue
        if (bank, word) in owner:
            failures.append(f"nodes {owner[(bank, word)]} and {node} share bank {bank} word {word}")
        owner[(bank, word)] = node
        highest = max(highest, word)
    if highest != HIGHEST_WORD:
        failures.append(f"highest word is {highest}, expected {HIGHEST_WORD}")

    # SIMPLEX BANKS
    simplices = 0
    for cell in itertools.product(range(CELLS), repeat=CHANNELS):
        base_bank = sum(cell) % BANKS
        for order in itertools.permutations(range(CHANNELS)):
            vertex = list(cell)
            banks = [mapping(*vertex)[0]]
            for ch in order:
                vertex[ch] += 1
                banks.append(mapping(*vertex)[0])
            simplices += 1
            if len(set(banks)) != len(banks):
                failures.append(f"cell {cell} order {order} puts two vertices in one bank: {banks}")
            elif banks != [(base_bank + m) % BANKS for m in range(len(banks))]:
                failures.append(f"cell {cell} order {order} breaks the bank rotation: {banks}")

    return failures, len(owner), highest, simplices


def main():
    parser = argparse.ArgumentParser(description="Exhaustive check of the node bank and word map.")
    parser.add_argument("--plant-fault", choices=sorted(FAULTS),
                        help="check a deliberately broken map instead, which must fail")
    arguments = parser.parse_args()

    mapping = FAULTS[arguments.plant_fault] if arguments.plant_fault else node_map
    failures, nodes, highest, simplices = check(mapping)
    name = f"planted fault '{arguments.plant_fault}'" if arguments.plant_fault else "node_map"
    print(f"{name}: {nodes} nodes placed, highest word {highest}, {simplices} simplices checked")
    for line in failures[:10]:
        print(f"FAIL {line}")
    if failures:
        print(f"FAIL {len(failures)} violations")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

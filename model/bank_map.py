#!/usr/bin/env python3
"""Choose the slot-to-bank offset table by counting mesh read conflicts.

A slot s lives in bank (s mod B + offset[s div B]) mod B. On a grid mesh sent
as a triangle list in row order, the two vertices that a pair reads are slots n
and n - L for row length L, so the conflict share of L is the fraction of n
with bank(n) == bank(n - L). The table is searched by annealing from a fixed
seed, under the rule that any three consecutive slots sit in three banks.

Usage: bank_map.py BANKS [--iterations N] [--table]
"""
import argparse
import numpy as np

SLOTS = 1024
ROW_MIN = 16
ROW_MAX = 960
LENGTHS = np.arange(ROW_MIN, ROW_MAX + 1)


def banks_of(table, banks):
    slot = np.arange(SLOTS)
    return (slot % banks + table[slot // banks]) % banks


def conflict_counts(bank):
    slot = np.arange(SLOTS)
    back = (slot[None, :] - LENGTHS[:, None]) % SLOTS
    return (bank[None, :] == bank[back]).sum(axis=1)


def neighbour_faults(bank):
    ring = np.concatenate([bank, bank[:2]])
    return int(np.sum((ring[:-2] == ring[1:-1]) | (ring[:-2] == ring[2:]) | (ring[1:-1] == ring[2:])))


def cost(counts, faults):
    share = counts / SLOTS
    return share.max() + 0.1 * share.mean() + 10.0 * faults


def search(banks, iterations, seed=7):
    rng = np.random.default_rng(seed)
    table = rng.integers(0, banks, SLOTS // banks)
    bank = banks_of(table, banks)
    counts = conflict_counts(bank)
    faults = neighbour_faults(bank)
    current = cost(counts, faults)
    temperature = 0.05
    for _ in range(iterations):
        block = int(rng.integers(len(table)))
        value = int(rng.integers(banks))
        if value == table[block]:
            continue
        slots = np.arange(block * banks, block * banks + banks)
        # pairs (n, n - L) with one end in the changed block
        later = (slots[None, :] + LENGTHS[:, None]) % SLOTS
        earlier = (slots[None, :] - LENGTHS[:, None]) % SLOTS
        before = (bank[slots][None, :] == bank[later]).sum(axis=1) + (bank[slots][None, :] == bank[earlier]).sum(axis=1)
        trial = bank.copy()
        trial[slots] = (slots % banks + value) % banks
        after = (trial[slots][None, :] == trial[later]).sum(axis=1) + (trial[slots][None, :] == trial[earlier]).sum(axis=1)
        # no row length is shorter than a block, so no pair has both ends in it
        trial_counts = counts - before + after
        trial_faults = neighbour_faults(trial)
        value_cost = cost(trial_counts, trial_faults)
        if value_cost <= current or rng.random() < np.exp((current - value_cost) / temperature):
            table[block] = value
            bank, counts, faults, current = trial, trial_counts, trial_faults, value_cost
        temperature = max(0.002, temperature * 0.9997)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("banks", type=int, choices=(4, 8))
    parser.add_argument("--iterations", type=int, default=60000)
    parser.add_argument("--table", action="store_true", help="print the table as SystemVerilog")
    args = parser.parse_args()
    table = search(args.banks, args.iterations)
    bank = banks_of(table, args.banks)
    share = conflict_counts(bank) / SLOTS
    print(f"banks {args.banks} neighbours_apart {neighbour_faults(bank) == 0}")
    print(f"worst_share {share.max():.4f} at row length {LENGTHS[share.argmax()]}")
    print(f"mean_share {share.mean():.4f}")
    for low in range(ROW_MIN, ROW_MAX + 1, 64):
        part = share[(LENGTHS >= low) & (LENGTHS < low + 64)]
        print(f"rows {low:4d}-{min(low + 63, ROW_MAX):4d} worst {part.max():.4f} mean {part.mean():.4f}")
    if args.table:
        print("table " + ", ".join(str(int(v)) for v in table))


if __name__ == "__main__":
    main()

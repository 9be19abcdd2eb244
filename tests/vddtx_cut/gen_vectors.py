#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "model"))
import scm_model as model  # noqa: E402

SEED = 3301
GAIN_SCALE = 8192                 # a quarter of full scale
ROOT_SCALE = 1024                 # 1.0 in root units
POSITION = (0, 0)                 # INTERP_STEP stays 0


# A drop holds one nonzero root in each row, in the columns of a random permutation, so that
# every gain still reaches the coefficients. The gate-level multipliers stay mostly quiet on
# zero roots, which shortens the netlist simulation.
def random_drop(rng):
    columns = list(range(8))
    rng.shuffle(columns)
    drop = [[(0, 0)] * 8 for _ in range(8)]
    for row, column in enumerate(columns):
        root = (0, 0)
        while root == (0, 0):
            root = (rng.randint(-ROOT_SCALE, ROOT_SCALE), rng.randint(-ROOT_SCALE, ROOT_SCALE))
        drop[row][column] = root
    return drop


def random_gains(rng):
    gains = []
    for _ in range(model.TAPS):
        matrix = [[(rng.randrange(-GAIN_SCALE, GAIN_SCALE), rng.randrange(-GAIN_SCALE, GAIN_SCALE)) for _ in range(8)]
                  for _ in range(8)]
        gains.append(model.pack_matrix(matrix))
    return gains


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # ROOTS AND GAINS
    # Slots 0 and 1 of each side are loaded. The transmit slots are loaded again with new
    # roots after each cut, so that a working copy left over from before a cut shows up.
    rng = random.Random(SEED)
    receive = [random_drop(rng), random_drop(rng)]
    transmit = {name: [random_drop(rng), random_drop(rng)] for name in ("first", "second", "third")}
    gains = random_gains(rng)

    receive_copy = model.copy_at(receive, POSITION)
    expected = {"expect_bypass": model.coefficients(gains, None, receive_copy)}
    for name, drops in transmit.items():
        expected[f"expect_{name}"] = model.coefficients(gains, model.copy_at(drops, POSITION), receive_copy)

    # FILES
    write_hex(arguments.out / "drops_rx.hex", [word for drop in receive for word in model.pack_drop(drop)], 8)
    for name, drops in transmit.items():
        write_hex(arguments.out / f"drops_tx_{name}.hex", [word for drop in drops for word in model.pack_drop(drop)], 8)
    write_hex(arguments.out / "gains.hex", [word for tap in gains for word in tap], 16)
    for name, taps in expected.items():
        write_hex(arguments.out / f"{name}.hex", [word for tap in taps for word in tap], 16)

    sets = list(expected.values())
    if any(sets[index] == sets[index - 1] for index in range(1, len(sets))):
        sys.exit("gen_vectors: the transmit roots do not change the coefficients")


if __name__ == "__main__":
    main()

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
    # Slots 0 and 1 of each side are loaded. The transmit slots are loaded again after the
    # cut with new roots, so that a working copy left over from before the cut shows up.
    rng = random.Random(SEED)
    receive = [random_drop(rng), random_drop(rng)]
    transmit_first = [random_drop(rng), random_drop(rng)]
    transmit_second = [random_drop(rng), random_drop(rng)]
    gains = random_gains(rng)

    receive_copy = model.copy_at(receive, POSITION)
    expected = {
        "expect_bypass": model.coefficients(gains, None, receive_copy),
        "expect_first": model.coefficients(gains, model.copy_at(transmit_first, POSITION), receive_copy),
        "expect_second": model.coefficients(gains, model.copy_at(transmit_second, POSITION), receive_copy),
    }

    # FILES
    for name, drops in (("drops_rx", receive), ("drops_tx_first", transmit_first),
                        ("drops_tx_second", transmit_second)):
        write_hex(arguments.out / f"{name}.hex", [word for drop in drops for word in model.pack_drop(drop)], 8)
    write_hex(arguments.out / "gains.hex", [word for tap in gains for word in tap], 16)
    for name, taps in expected.items():
        write_hex(arguments.out / f"{name}.hex", [word for tap in taps for word in tap], 16)

    if expected["expect_first"] == expected["expect_bypass"] or expected["expect_second"] == expected["expect_first"]:
        sys.exit("gen_vectors: the transmit roots do not change the coefficients")


if __name__ == "__main__":
    main()

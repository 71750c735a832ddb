# Double-precision reconstruction of the workload run and the accuracy of the bit-exact outputs

import argparse
import os
import sys

import numpy as np

import arf_numerics as numerics
import gen_cases

FULL_SCALE = 1 << 15


def reconstruct(h, x):
    """U[f][gate][s] = inv(H[f]) X[f][gate] with H from the loaded calibration and exact phases."""
    return np.einsum("fsc,fgc->fgs", np.linalg.inv(h), x)


def table_matrix(loaded, block):
    """H with the steering phasors that the block forms from the sine table, in double precision."""
    table = numerics.sine_table()
    steps = numerics.step_phasors(block.slopes, table)
    h = np.empty((512, 4, 4), dtype=complex)
    for f in range(512):
        e, _ = numerics.steering(f, block.slopes, block.offsets, steps, table)
        for c in range(4):
            for s in range(4):
                h[f, c, s] = loaded[c, f + 512 * s] * complex(*e[c][s]) / FULL_SCALE
    return h


def block_outputs(outputs):
    """Bit-exact output beats of one full block as Y[f][gate][s]."""
    y = np.zeros((512, 8, 4), dtype=complex)
    for tlast, tuser, data in outputs:
        f = tuser & 0x1FF
        gate = tuser >> 9
        for s, (re, im) in enumerate(numerics.unpack_beat(data)):
            y[f, gate, s] = complex(re, im) / FULL_SCALE
    return y


def relative_db(error, signal):
    return 10 * np.log10(np.mean(np.abs(error) ** 2) / np.mean(np.abs(signal) ** 2))


def max_lsb(error):
    return FULL_SCALE * max(np.max(np.abs(error.real)), np.max(np.abs(error.imag)))


def measure():
    keep = {}
    model = gen_cases.workload(keep)
    loaded = np.array([[complex(re, im) for re, im in channel] for channel in keep["words"]]) / (1 << 14)

    fixed, double, tabled, truth, conditions = [], [], [], [], []
    for b, block in enumerate(keep["blocks"]):
        h = gen_cases.channel_matrix(loaded, block.slopes, block.offsets)
        x = (block.re + 1j * block.im) / FULL_SCALE
        double.append(reconstruct(h, x))
        tabled.append(reconstruct(table_matrix(loaded, block), x))
        fixed.append(block_outputs(model.outputs[4096 * b:4096 * (b + 1)]))
        truth.append(np.stack([block.u[512 * s:512 * (s + 1)] for s in range(4)], axis=2))
        conditions.append(np.linalg.cond(h))

    fixed = np.concatenate(fixed)
    double = np.concatenate(double)
    tabled = np.concatenate(tabled)
    truth = np.concatenate(truth)
    conditions = np.concatenate(conditions)
    saturated = int(np.sum(np.abs(fixed.real) >= 1 - 1 / FULL_SCALE) + np.sum(np.abs(fixed.imag) >= 1 - 1 / FULL_SCALE))

    return {
        "outputs": fixed.size,
        "fixed_vs_double_db": relative_db(fixed - double, double),
        "fixed_vs_double_lsb": max_lsb(fixed - double),
        "fixed_vs_tabled_db": relative_db(fixed - tabled, tabled),
        "fixed_vs_tabled_lsb": max_lsb(fixed - tabled),
        "fixed_vs_truth_db": relative_db(fixed - truth, truth),
        "fixed_vs_truth_lsb": max_lsb(fixed - truth),
        "double_vs_truth_db": relative_db(double - truth, truth),
        "double_vs_truth_lsb": max_lsb(double - truth),
        "signal_rms": np.sqrt(np.mean(np.abs(truth) ** 2)),
        "condition_median": float(np.median(conditions)),
        "condition_max": float(np.max(conditions)),
        "saturated": saturated,
        "noise_db": float(np.mean([block.noise_db for block in keep["blocks"]])),
    }


def accuracy_text(figures):
    rows = [
        ("bit-exact output against the double-precision reconstruction",
         figures["fixed_vs_double_db"], figures["fixed_vs_double_lsb"]),
        ("bit-exact output against the double-precision reconstruction with the table's steering phasors",
         figures["fixed_vs_tabled_db"], figures["fixed_vs_tabled_lsb"]),
        ("bit-exact output against the true spectrum",
         figures["fixed_vs_truth_db"], figures["fixed_vs_truth_lsb"]),
        ("double-precision reconstruction against the true spectrum",
         figures["double_vs_truth_db"], figures["double_vs_truth_lsb"]),
    ]
    lines = [
        "Accuracy",
        "~~~~~~~~",
        "",
        "The reference model (``model/reference.py``, model at this tree) rebuilds the workload run",
        "in double precision: it inverts the same ``H``, built from the loaded calibration and the",
        "exact phases without loading, and applies it to the same quantized samples. The run has",
        "three full range blocks ({:,} output values at output shift 0, ``LAMBDA`` 0) with an RMS"
        .format(figures["outputs"]),
        "signal of %.3f of full scale, and the condition number of ``H`` is %.2f (median) and"
        % (figures["signal_rms"], figures["condition_median"]),
        "%.2f (largest) over its bins. Errors are RMS relative to the RMS signal, and the largest"
        % figures["condition_max"],
        "error of one part in output LSB (2\\ :sup:`-15`). Saturated output parts: %d."
        % figures["saturated"],
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - comparison",
        "     - RMS error (dB)",
        "     - largest error (LSB)",
    ]
    for name, db, lsb in rows:
        lines += ["   * - %s" % name, "     - %.1f" % db, "     - %.1f" % lsb]
    lines += [
        "",
        "Most of the difference from the double-precision reconstruction comes from the steering",
        "phasors, whose table address resolves 2\\ :sup:`-10` turn. With the table's phasors in",
        "the double-precision ``H`` as well (second row), what is left is the fixed-point solve",
        "and apply. The error against the true spectrum also holds the channel noise (%.1f dB"
        % figures["noise_db"],
        "relative to the samples) and the quantization of the samples and of the calibration.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(gen_cases.REPOSITORY, "build", "model", "accuracy.rst"))
    args = parser.parse_args()
    figures = measure()
    for key, value in figures.items():
        print("%-22s %s" % (key, value))
    text = accuracy_text(figures)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())

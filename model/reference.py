# Double-precision reconstruction of the workload runs and the accuracy of the bit-exact outputs

import argparse
import os
import sys

import numpy as np

import arf_numerics as numerics
import gen_cases

FULL_SCALE = 1 << 15

# run and block size
RUNS = (("workload8", 8), ("workload", 16))

# The fixed-point solve and apply against the same H in double precision gives about -68 dB
# and 6 to 8 LSB. One output beat in the wrong place already costs about -40 dB.
LIMIT_DB = -60.0
LIMIT_LSB = 16.0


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


def read_outputs(path):
    """Output beats of an expected.txt up to its first core reset."""
    outputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields == ["K"]:
                break
            if fields[0] != "O" or len(fields) != 4:
                raise ValueError("%s:%d: not an output beat: %s" % (path, number, line.strip()))
            outputs.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
    return outputs


def framing_errors(outputs, gates, blocks):
    """Beats whose TUSER or TLAST differ from the stream order of full blocks."""
    group_beats = 4 * gates
    length = 128 * group_beats
    errors = []
    if len(outputs) < blocks * length:
        errors.append("%d output beats, %d blocks of %d gates need %d" % (len(outputs), blocks, gates, blocks * length))
    for index, (tlast, tuser, data) in enumerate(outputs[:blocks * length]):
        m, q = divmod(index % length, group_beats)
        gate, lane = divmod(q, 4)
        want_user = (gate << 9) | (4 * m + lane)
        want_last = 1 if index % length == length - 1 else 0
        if (tuser, tlast) != (want_user, want_last):
            errors.append("beat %d: tuser %04x last %d, the stream order gives tuser %04x last %d"
                          % (index, tuser, tlast, want_user, want_last))
    return errors


def block_outputs(outputs, gates):
    """Bit-exact output beats of one full block as Y[f][gate][s]."""
    y = np.zeros((512, gates, 4), dtype=complex)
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


def measure(run, outputs):
    keep = {}
    gen_cases.RUNS[run](keep)
    loaded = np.array([[complex(re, im) for re, im in channel] for channel in keep["words"]]) / (1 << 14)

    fixed, double, tabled, truth, conditions = [], [], [], [], []
    for b, block in enumerate(keep["blocks"]):
        h = gen_cases.channel_matrix(loaded, block.slopes, block.offsets)
        x = (block.re + 1j * block.im) / FULL_SCALE
        double.append(reconstruct(h, x))
        tabled.append(reconstruct(table_matrix(loaded, block), x))
        fixed.append(block_outputs(outputs[block.length * b:block.length * (b + 1)], block.gates))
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


COMPARISONS = (
    ("bit-exact output against the double-precision reconstruction", "fixed_vs_double"),
    ("bit-exact output against the double-precision reconstruction with the table's steering phasors",
     "fixed_vs_tabled"),
    ("bit-exact output against the true spectrum", "fixed_vs_truth"),
    ("double-precision reconstruction against the true spectrum", "double_vs_truth"),
)


def accuracy_text(results):
    narrow, wide = results["workload8"], results["workload"]
    lines = [
        "Accuracy",
        "~~~~~~~~",
        "",
        "The reference model (``model/reference.py``, model at this tree) rebuilds the two workload",
        "runs in double precision: it inverts the same ``H``, built from the loaded calibration and",
        "the exact phases without loading, and applies it to the same quantized samples. Each run",
        "has three full range blocks at output shift 0 and ``LAMBDA`` 0, of 8 gates ({:,} output"
        .format(narrow["outputs"]),
        "values) and of 16 gates ({:,}). The signal is %.3f of full scale (RMS), and the condition"
        .format(wide["outputs"]) % wide["signal_rms"],
        "number of ``H`` is %.2f (median) and %.2f (largest) over the bins of either run. Errors are"
        % (wide["condition_median"], wide["condition_max"]),
        "RMS relative to the RMS signal, and the largest error of one part in output LSB",
        "(2\\ :sup:`-15`). Saturated output parts: %d and %d." % (narrow["saturated"], wide["saturated"]),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - comparison",
        "     - 8 gates, RMS (dB)",
        "     - 8 gates, largest (LSB)",
        "     - 16 gates, RMS (dB)",
        "     - 16 gates, largest (LSB)",
    ]
    for name, key in COMPARISONS:
        lines += ["   * - %s" % name]
        for figures in (narrow, wide):
            lines += ["     - %.1f" % figures[key + "_db"], "     - %.1f" % figures[key + "_lsb"]]
    lines += [
        "",
        "Most of the difference from the double-precision reconstruction comes from the steering",
        "phasors, whose table address resolves 2\\ :sup:`-10` turn. With the table's phasors in",
        "the double-precision ``H`` as well (second row), what is left is the fixed-point solve",
        "and apply. The error against the true spectrum also holds the channel noise (%.1f dB"
        % wide["noise_db"],
        "relative to the samples) and the quantization of the samples and of the calibration.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(gen_cases.REPOSITORY, "tests", "cases"))
    parser.add_argument("--out", default=os.path.join(gen_cases.REPOSITORY, "build", "model", "accuracy.rst"))
    parser.add_argument("--check", action="store_true",
                        help="fail on a framing error or an error of the fixed-point solve and apply above its limit")
    args = parser.parse_args()

    failures = []
    results = {}
    for run, gates in RUNS:
        try:
            outputs = read_outputs(os.path.join(args.cases, run, "expected.txt"))
        except (OSError, ValueError) as error:
            failures.append("%s: %s" % (run, error))
            continue
        errors = framing_errors(outputs, gates, 3)
        for error in errors[:5]:
            failures.append("%s: %s" % (run, error))
        if len(errors) > 5:
            failures.append("%s: %d more framing errors" % (run, len(errors) - 5))
        if errors:
            continue
        figures = measure(run, outputs)
        results[run] = figures
        print("%s, %d-gate blocks" % (run, gates))
        for key, value in figures.items():
            print("  %-22s %s" % (key, value))
        if figures["fixed_vs_tabled_db"] > LIMIT_DB or figures["fixed_vs_tabled_lsb"] > LIMIT_LSB:
            failures.append("%s: fixed-point solve and apply at %.1f dB and %.1f LSB against the double-precision"
                            " reconstruction with the table's phasors, limits %.1f dB and %.1f LSB"
                            % (run, figures["fixed_vs_tabled_db"], figures["fixed_vs_tabled_lsb"], LIMIT_DB, LIMIT_LSB))

    if len(results) == len(RUNS):
        os.makedirs(os.path.dirname(args.out), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(accuracy_text(results))
        print("wrote %s" % args.out)
    for failure in failures:
        print("FAIL %s" % failure)
    if args.check:
        print("FAIL" if failures else "PASS", "accuracy of %d runs" % len(RUNS))
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())

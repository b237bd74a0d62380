# Shared functions of the tuple, ingress and egress unit tests

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "unit" / "tuple"
sys.path.insert(0, str(ROOT))

from model.encoder import next_prime  # noqa: E402

CONFIG_FIELDS = (
    ("k", 11), ("k_prime", 11), ("j", 11), ("s", 10), ("h", 10), ("w", 11), ("p", 8),
    ("p1", 8), ("l", 11), ("b", 11), ("first_received_row", 10), ("received_cap", 11),
)


def config_word(params):
    """Pack rqd_pkg::config_t for the given model parameters."""
    first = params.S + params.H + params.Kp - params.K
    values = {
        "k": params.K, "k_prime": params.Kp, "j": params.J, "s": params.S, "h": params.H,
        "w": params.W, "p": params.P, "p1": next_prime(params.P), "l": params.L,
        "b": params.W - params.S, "first_received_row": first,
        "received_cap": min(params.K + 128, 1024 - first),
    }
    word = 0
    for name, width in CONFIG_FIELDS:
        assert values[name] < (1 << width), name
        word = (word << width) | values[name]
    return word


def build(name, sources, top, extra=()):
    """Compile a bench with Verilator into build/unit/tuple/<name>."""
    out = BUILD / name
    out.mkdir(parents=True, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--assert", f"-I{ROOT / 'rtl'}", "--top-module", top, "--Mdir", str(out / "obj"),
        "-o", top, *extra, *[str(s) for s in sources],
    ]
    print(f"build: verilator for {top}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"FAIL: {top} did not compile")
    return out / "obj" / top


def run(binary, workdir, args=()):
    print(f"run: {binary.name} {' '.join(args)}", flush=True)
    result = subprocess.run([str(binary), *args], cwd=workdir, capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        raise SystemExit(f"FAIL: {binary.name} exited with {result.returncode}")
    return result.stdout.splitlines()


def rtl(*names):
    return [ROOT / "rtl" / f"{n}.sv" for n in names]


def cell_models():
    return [ROOT / "tb" / "models" / "asap7_cells.v"]


def environment_ok():
    return os.path.isdir(ROOT / "model")

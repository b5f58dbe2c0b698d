import argparse
import sys
from pathlib import Path

import numpy as np

# The model comes from --root, so that the table can be made on the arithmetic of another checkout.
parser = argparse.ArgumentParser(description="Whitened level of white interference against the input level")
parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
parser.add_argument("--seed", type=int, default=15)
args = parser.parse_args()
sys.path.insert(0, str(args.root.resolve()))

from model import partition as part  # noqa: E402

Z_SCALE = 256 / 6

print(f"model of {part.__file__}, seed {args.seed}")
print("rms (LSB)  z level / (256/6)^2  clamped pivots  sh")
for rms in (1, 2, 4, 8, 30, 300, 3000):
    rng = np.random.default_rng(args.seed)
    x = (rng.standard_normal((8, 768)) + 1j * rng.standard_normal((8, 768))) * rms / np.sqrt(2)
    result = part.run_partition(np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64),
                                0, 0, 10, 0, 12)
    level = np.mean(result["z_re"] ** 2 + result["z_im"] ** 2) / Z_SCALE ** 2
    shifts = sorted({int(sb["sh"]) for sb in result["subbands"]})
    print(f"{rms:9d}  {level:20.3f}  {result['clamps']:14d}  {shifts}")

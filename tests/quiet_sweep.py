import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

# The model comes from --root, so that one scene can be run on the arithmetic of another checkout.
parser = argparse.ArgumentParser(description="Miss count of the quiet-floor scene over a range of seeds")
parser.add_argument("first", type=int)
parser.add_argument("last", type=int, help="last seed, included")
parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
parser.add_argument("--floor", type=float, default=2.0, help="noise floor, LSB rms")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(args.root.resolve()))

from model.fpd_model import describe_report, run_stream  # noqa: E402

# The generator puts this checkout first on the path, but the model above is already loaded.
import gen_cases  # noqa: E402


def draw(seed):
    try:
        beats, configs, delays = gen_cases.quiet_floor(seed, args.floor)
    except ValueError:
        return seed, None
    levels = []
    for result, delay in zip(run_stream(beats, configs, 4), delays):
        report = describe_report(result["report"])
        error = (report["position"] / 256 - delay + 512) % 1024 - 512
        levels.append((report["found"], error, report["noise"]))
    return seed, levels


def main():
    misses = [0, 0]
    draws = 0
    with Pool(args.jobs) as pool:
        for seed, levels in pool.imap(draw, range(args.first, args.last + 1)):
            if levels is None:
                print(f"{seed}: overflows in the copy, skipped")
                continue
            draws += 1
            words = []
            for index, (found, error, noise) in enumerate(levels):
                miss = not (found and abs(error) <= 0.5)
                misses[index] += miss
                words.append(f"found {found} error {error:+.2f} noise {noise}{' MISS' if miss else ''}")
            print(f"{seed}: " + " | ".join(words))
    print(f"model of {sys.modules['model.partition'].__file__}")
    print(f"{draws} draws: original missed {misses[0]}, copy times 16 missed {misses[1]}")


if __name__ == "__main__":
    main()

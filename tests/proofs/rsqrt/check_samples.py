"""Checks the original copy's y1 on the sampled words against the reference model."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import fpe_model as model


def expected(r2):
    y0 = model.seed(r2)
    product = model.half(model.fmul(r2, model.fmul(y0, y0)))
    return model.fmul(y0, model.fsub(model.F32_ONE_HALF, product))


def main(paths):
    checked = 0
    wrong = 0
    for path in paths:
        for line in pathlib.Path(path).read_text().split("\n"):
            if not line:
                continue
            r2, y1 = (int(field, 16) for field in line.split())
            checked += 1
            if expected(r2) != y1:
                wrong += 1
                if wrong <= 5:
                    print(f"sample r2 0x{r2:08x}: y1 0x{y1:08x}, model 0x{expected(r2):08x}")
    print(f"samples {checked}, against the model {wrong} wrong")
    return 0 if checked and not wrong else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

"""Write the design description of a patched copy, with its paths under the copy."""
import argparse
import json
import pathlib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    prefix = args.prefix.rstrip("/")

    def moved(path):
        if not (pathlib.Path(prefix) / path).exists():
            raise SystemExit(f"{args.design}: {path} is not in {prefix}")
        return f"{prefix}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    design["model"] = moved(design["model"])

    text = json.dumps(design, indent=2) + "\n"
    out = pathlib.Path(args.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)


if __name__ == "__main__":
    main()

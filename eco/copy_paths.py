"""Points a copied design.json at the copy's sources, for the ECO's build folder."""

import json
import sys
from pathlib import Path

source, target, prefix = sys.argv[1], sys.argv[2], sys.argv[3].rstrip("/")
# A copy whose vectors differ from the frozen ones names them to every run.
extra = sys.argv[4:]
design = json.loads(Path(source).read_text())


def moved(path):
    if path.split("/")[0] in ("rtl", "tb"):
        return f"{prefix}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
bench["plusargs"] = [" ".join([run] + extra) for run in bench["plusargs"]]

Path(target).write_text(json.dumps(design, indent=2) + "\n")

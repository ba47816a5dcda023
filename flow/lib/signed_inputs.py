import datetime
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


report_path = sys.argv[1]
with open(report_path) as stream:
    report = json.load(stream)
inputs = {digest: name for name, digest in report["inputs"].items()}
written = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
not_run = ", ".join(report.get("not_run", [])) or "none"
print(f"sign-off run {os.path.dirname(report_path)} of {report['name']}, written {written:%Y-%m-%d %H:%M} UTC, "
      f"SIGNOFF {report['verdict']}, checks not run: {not_run}")

# each file must be one that the run read
unknown = 0
for path in sys.argv[2:]:
    digest = sha256(path)
    if digest in inputs:
        print(f"  {path}: read by that run as {inputs[digest]} (sha256 {digest[:16]})")
    else:
        print(f"  {path}: not among that run's inputs (sha256 {digest[:16]})")
        unknown += 1
sys.exit(1 if unknown else 0)

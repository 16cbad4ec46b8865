#!/usr/bin/env python3
import hashlib
import json
import pathlib
import sys

# every file must be one that the sign-off run read, unchanged since
report_path, root, *files = sys.argv[1:]
report = json.loads(pathlib.Path(report_path).read_text())
recorded = {}
for name, digest in report["inputs"].items():
    recorded[(pathlib.Path(root) / name).resolve()] = (name, digest)

faults = 0
for file in files:
    path = pathlib.Path(file).resolve()
    if path not in recorded:
        print(f"Error: {file} is not among the inputs of the sign-off run in {report_path}")
        faults += 1
        continue
    name, digest = recorded[path]
    actual = hashlib.sha256(path.read_bytes()).hexdigest()
    if actual != digest:
        print(f"Error: {file} has changed since the sign-off run in {report_path} read it")
        faults += 1
        continue
    print(f"signed off: {name}")
print(f"sign-off verdict of {report['name']}: {report['verdict']}")
sys.exit(1 if faults else 0)

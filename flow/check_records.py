#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Fail on a machine path in the run records.")
parser.add_argument("folders", nargs="+")
args = parser.parse_args()

# A path counts as absolute when a slash that follows no name character
# starts at least two path components, so 1/2, MHz/ns and ``rtl/lane`` pass.
ABSOLUTE = re.compile(r"(?<![\w.~$-])/[\w.+-]+/[\w.+/-]*")
TEXT = (".md", ".txt", ".rst", ".csv", ".json", ".tsv", ".log")

findings = []
files = 0
for folder in args.folders:
    if not os.path.exists(folder):
        sys.exit(f"check_records: {folder} is missing")
    paths = [folder] if os.path.isfile(folder) else sorted(
        os.path.join(root, name) for root, _, names in os.walk(folder) for name in names)
    for path in paths:
        if not path.endswith(TEXT):
            continue
        files += 1
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                for match in ABSOLUTE.finditer(line):
                    findings.append(f"{path}:{number}: {match.group(0)}")
if files == 0:
    sys.exit("check_records: no record found")
for finding in findings:
    print(f"check_records: absolute path {finding}")
if findings:
    sys.exit(1)
print(f"check_records: {files} records name no absolute path")

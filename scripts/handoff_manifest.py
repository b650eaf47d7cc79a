#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def arguments():
    parser = argparse.ArgumentParser(description="Check the hand-off folder and write its manifest.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="report.json of each sign-off run")
    parser.add_argument("--configs", nargs="+", required=True, help="sign-off configuration of each level")
    parser.add_argument("--judged", nargs="+", required=True, help="files that a sign-off run must have judged")
    parser.add_argument("--files", nargs="+", required=True, help="every file that the folder must hold")
    return parser.parse_args()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    if changed:
        return f"{head}, with {len(changed)} tracked files changed"
    return head


def config_modes(config):
    # A configuration's modes may stand in the files that it includes, which are named from the checkout.
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    modes = list(settings.get("mode", []))
    for included in settings.get("include", []):
        modes += config_modes(included)
    return modes


def mode_sdc_faults(configs, folder, hashes):
    # Every mode's SDC and the files that it sources from its own folder, as the sign-off read them
    faults = []
    expected = set()
    for config in configs:
        modes = config_modes(config)
        if not modes:
            faults.append(f"{config} has no [[mode]]")
        for mode in modes:
            if not mode.get("sdc"):
                faults.append(f"{config}: mode {mode.get('name')} names no SDC")
            pending = list(mode.get("sdc", []))
            while pending:
                source = pending.pop()
                copy = os.path.join("sdc", os.path.basename(source))
                if copy in expected:
                    continue
                expected.add(copy)
                if not os.path.isfile(source):
                    faults.append(f"{config}: {source} is missing")
                    continue
                if hashes.get(copy) != sha256(source):
                    faults.append(f"{copy} is not a copy of {source}")
                with open(source) as stream:
                    for name in re.findall(r"\[info script\]\]\s+([\w.]+)\]", stream.read()):
                        pending.append(os.path.join(os.path.dirname(source), name))
    delivered = {path for path in hashes if path.startswith("sdc" + os.sep)}
    for path in sorted(delivered - expected):
        faults.append(f"{path} belongs to no mode of the sign-off configurations")
    return faults


def main():
    options = arguments()
    folder = options.folder
    manifest = os.path.join(folder, "MANIFEST")
    if os.path.exists(manifest):
        os.remove(manifest)
    faults = []

    # FILES
    listed = {os.path.relpath(path, folder) for path in options.files}
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    found.discard("MANIFEST")
    for path in sorted(listed - found):
        faults.append(f"{path} is missing")
    for path in sorted(found - listed):
        faults.append(f"{path} is not a hand-off file; remove {folder} and build it again")
    hashes = {path: sha256(os.path.join(folder, path)) for path in sorted(listed & found)}

    # SIGN-OFF RUNS
    verdicts = []
    judged_by = {}
    for report_path in options.reports:
        with open(report_path) as stream:
            report = json.load(stream)
        run_folder = os.path.dirname(report_path)
        verdicts.append(f"sign-off of {report['top']}: {report['verdict']} ({run_folder})")
        for digest in report.get("inputs", {}).values():
            judged_by.setdefault(digest, os.path.basename(run_folder))
    for path in options.judged:
        relative = os.path.relpath(path, folder)
        if relative in hashes and hashes[relative] not in judged_by:
            faults.append(f"{relative} differs from every file that the sign-off runs judged")

    faults += mode_sdc_faults(options.configs, folder, hashes)

    # CLOCK INSERTION OF THE SLICE
    latencies = []
    for path in sorted(hashes):
        if path.endswith(".latency"):
            with open(os.path.join(folder, path)) as stream:
                match = re.match(r"corner (\w+), mean register latency ([\d.]+) ps", stream.readline())
            if match:
                latencies.append(f"{match.group(1)} {match.group(2)} ps")
            else:
                faults.append(f"{path} gives no mean register latency")
    if not latencies:
        faults.append("no latency file of the slice")

    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        return 1

    # MANIFEST
    lines = [
        f"run {options.run}",
        f"commit {commit()}",
        *verdicts,
        "slice clock insertion, mean latency from clk to its registers: " + ", ".join(latencies),
        "",
        f"{'bytes':>12}  {'sha256':64}  {'judged by':10}  file",
    ]
    for path, digest in hashes.items():
        size = os.path.getsize(os.path.join(folder, path))
        lines.append(f"{size:>12}  {digest}  {judged_by.get(digest, '-'):10}  {path}")
    with open(manifest, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(hashes)} files in {folder}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

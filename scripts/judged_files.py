#!/usr/bin/env python3
# ============================================================================
# judged_files.py : hand-off files against the sign-off run's inputs
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# Liberty and SPEF corners of the views, by the names that sign-off uses
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Unreadable(Exception):
    pass


def digest(path, skip_date=False):
    """SHA-256 of a file; a SPEF's *DATE line is left out when asked."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    hasher = hashlib.sha256()
    with path.open("rb") as handle:
        if skip_date:
            for line in handle:
                if not line.startswith(b"*DATE "):
                    hasher.update(line)
        else:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--odb", required=True, help="database the views were written from")
    parser.add_argument("--views", required=True, help="hand-off folder of the level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--part-views", help="hand-off folder of the partition, for the top")
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of the configuration's [vars], as given to signoff run -D")
    parser.add_argument("--report")
    args = parser.parse_args()

    rows, findings = [], []

    def same(what, delivered, judged, recorded, expected):
        rows.append(f"  {what:<36} {delivered:<46} {'equal' if recorded == expected else 'DIFFERENT'}")
        if recorded != expected:
            findings.append(f"{what}: {delivered} differs from {judged}, which sign-off judged")

    try:
        config = tomllib.loads(Path(args.config).read_text())
        variables = dict(config.get("vars", {}))
        for entry in args.var:
            name, separator, value = entry.partition("=")
            if not separator:
                raise Unreadable(f"--var {entry} is not NAME=VALUE")
            variables[name] = value

        # Sign-off names its inputs with the [vars] entries put in
        def expand(text):
            return re.sub(r"\$(\w+)", lambda match: str(variables.get(match.group(1), match.group(0))), text)

        files = {key: expand(value) for key, value in config.get("files", {}).items()}
        report_path = Path(args.signoff) / "report.json"
        if not report_path.is_file():
            raise Unreadable(f"no sign-off report {report_path}")
        report = json.loads(report_path.read_text())
        inputs = report.get("inputs")
        if not isinstance(inputs, dict):
            raise Unreadable(f"{report_path} lists no inputs")
        if report.get("top") != args.design:
            raise Unreadable(f"{report_path} is of {report.get('top')}, not {args.design}")
        for key in ("odb", "gds"):
            if files.get(key) not in inputs:
                raise Unreadable(f"{report_path} has no input {files.get(key)} ([files] {key} of {args.config})")

        views = Path(args.views)
        same("routed database", args.odb, files["odb"], digest(args.odb), inputs[files["odb"]])
        gds = views / f"{args.design}.gds"
        same("GDS", str(gds), files["gds"], digest(gds), inputs[files["gds"]])

        # Sign-off writes the netlist that it simulates and compares from the database
        netlist = views / f"{args.design}.v"
        judged_netlist = Path(args.signoff) / "layout" / "final.v"
        same("netlist", str(netlist), str(judged_netlist), digest(netlist), digest(judged_netlist))

        for corner, kit in CORNERS.items():
            spef = views / f"{args.design}_{corner}.spef"
            judged_spef = Path(args.signoff) / "parasitics" / f"{kit}.spef"
            same(f"parasitics {kit} (but *DATE)", str(spef), str(judged_spef),
                 digest(spef, skip_date=True), digest(judged_spef, skip_date=True))

        for mode in config.get("mode", []):
            sdcs = mode.get("sdc", [])
            if len(sdcs) != 1 or sdcs[0] not in inputs:
                raise Unreadable(f"mode {mode.get('name')}: not one constraint file among the inputs")
            sdc = views / f"{args.design}_{mode['name']}.sdc"
            same(f"constraints {mode['name']}", str(sdc), sdcs[0], digest(sdc), inputs[sdcs[0]])

        # The top's run names the partition views that it was judged with
        if args.part_views:
            part_dir = variables.get("part_views")
            judged = sorted(key for key in inputs if part_dir and key.startswith(part_dir + "/"))
            if not judged:
                raise Unreadable(f"{report_path} names no partition view under {part_dir}")
            for key in judged:
                delivered = Path(args.part_views) / Path(key).name
                same(f"partition view {Path(key).name}", str(delivered), key,
                     digest(delivered), inputs[key])
    except (Unreadable, tomllib.TOMLDecodeError, json.JSONDecodeError, KeyError, TypeError) as error:
        print(f"judged_files: FAIL: {error}")
        return 1

    verdict = "FAIL" if findings else "PASS"
    summary = f"judged_files: {verdict}: {args.design}, {len(rows)} files compared, " \
              f"{len(findings)} differ from the sign-off run in {args.signoff} ({report.get('verdict')})"
    lines = [f"Hand-off files of {args.design} against sign-off run {args.signoff}", ""] + rows + [""] \
        + [f"  {finding}" for finding in findings] + [summary, ""]
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines))
    for finding in findings:
        print(f"judged_files: {finding}")
    print(summary)
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())

# ============================================================================
# signoff_summary.py
# Verdict and failing items of a sign-off report
# ============================================================================

import json
import sys
import textwrap

if len(sys.argv) != 4:
    sys.exit("usage: signoff_summary.py REPORT_JSON PENDING OUT_RST")
report_path, pending_path, out_path = sys.argv[1:]

with open(report_path) as text:
    report = json.load(text)

# ---------------------------------------------------------------- failing items
failing = []
for check, result in report["checks"].items():
    for item in result.get("items", []):
        if item["status"] not in ("pass", "na"):
            words = " ".join(item.get("text", "").split())
            failing.append((check, item["name"], item["status"], words))
    if result["status"] in ("fail", "error") and not result.get("items"):
        failing.append((check, "--", result["status"], " ".join(result.get("text", "").split())))

pending = []
with open(pending_path) as text:
    for line in text:
        if line.strip():
            pending.append(line.split()[0])

# ---------------------------------------------------------------- document
title = "%s sign-off result" % report["name"]
lines = [
    ".. " + "=" * 75,
    ".. signoff.rst",
    ".. Sign-off result, written by scripts/signoff_summary.py",
    ".. " + "=" * 75,
    "",
    "=" * len(title),
    title,
    "=" * len(title),
    "",
    "1 Verdict",
    "=========",
    "",
    "The sign-off run ended with the verdict below.",
    "",
    "::",
    "",
    "   SIGNOFF %s" % report["verdict"],
    "",
]
if report.get("not_run"):
    lines += ["Checks left out of the run: %s." % ", ".join(report["not_run"]), ""]

lines += [
    "2 Failing items",
    "===============",
    "",
]
if not failing:
    lines += ["No item failed.", ""]
else:
    lines += ["The items that failed are listed below, with the text of the report.", ""]
    width = 60
    rule = "=" * 14 + "  " + "=" * 24 + "  " + "=" * width
    lines += [rule, "%-14s  %-24s  %s" % ("Check", "Item", "Result"), rule]
    for check, name, status, words in failing:
        wrapped = textwrap.wrap("%s: %s" % (status, words), width) or [status]
        lines.append("%-14s  %-24s  %s" % (check, name[:24], wrapped[0]))
        lines += ["%-14s  %-24s  %s" % ("", "", more) for more in wrapped[1:]]
    lines += [rule, ""]
    lines += ["Rows of ``signoff/pending``: %s." % ", ".join("``%s``" % key for key in pending), ""]

with open(out_path, "w") as text:
    text.write("\n".join(lines))
print("signoff_summary: SIGNOFF %s, %d failing items, %s" % (report["verdict"], len(failing), out_path))

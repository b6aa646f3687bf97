#!/usr/bin/env python3
"""Write the two tables of the integration notes' section SRAM access budget from the SRAM path
reports of `make sram-paths` at ss and ff (flow/sram_paths.tcl). Replaces the tables in place and
fails if a report, a macro or a table is missing.

    sram_budget_tables.py SS_REPORT FF_REPORT doc/integration.rst
"""
import re
import sys

NAMES = [("P%d" % bank, "u_pool.g_bank[%d].u_sram.u_macro" % bank) for bank in range(6)] + [
    ("L0", "u_bufmgr.u_link_lo.u_macro"), ("L1", "u_bufmgr.u_link_hi.u_macro"), ("D", "u_bufmgr.u_desc.u_macro")]


def read(path):
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 10 and fields[0].startswith("u_") and fields[1] in ("0", "1"):
            rows[(fields[0], int(fields[1]))] = fields[2:]
    if len(rows) != 18:
        sys.exit("sram_budget_tables: %s has %d port rows, not 18" % (path, len(rows)))
    return rows


def replace_table(text, header, body):
    """Replace the simple table whose header line starts with header."""
    pattern = re.compile(r"(=[= ]+\n%s[^\n]*\n=[= ]+\n)(.*?)(\n=[= ]+\n)" % re.escape(header), re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("sram_budget_tables: no table headed %r" % header)
    return text[:match.start(2)] + body + text[match.end(2):]


def main():
    ss, ff, doc = sys.argv[1:4]
    slow, fast = read(ss), read(ff)
    reads = []
    for short, name in NAMES:
        s, f = slow[(name, 1)], fast[(name, 1)]
        reads.append("%-6s %10.2f %10.2f %+10.2f %+10.2f" % (short, float(s[3]), float(f[3]), float(s[0]), float(f[0])))
    inputs = []
    for short, name in NAMES:
        for port in (0, 1):
            s, f = slow[(name, port)], fast[(name, port)]
            inputs.append("%-6s %-4d %9.2f %9.2f %10.2f %9.2f" % (short, port, float(s[6]), float(s[7]), float(f[6]), float(f[7])))
    text = open(doc).read()
    text = replace_table(text, "Macro  Latest, ss", "\n".join(reads))
    text = replace_table(text, "Macro  Port Setup, ss", "\n".join(inputs))
    open(doc, "w").write(text)
    print("sram_budget_tables: wrote 9 read rows and 18 input rows into %s" % doc)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Chain ends of the clock tree stage against the sign-off clock offsets.

The clock tree stage moves the register at the end of each scan chain up to
the spine ahead of its region's tap (log lines 'CTS chain end NAME on NET'),
over a nanosecond ahead of the register trees. The sign-off configuration lists those registers under the
[[timing.offset]] entry whose reason begins with REASON_START, and the chain
stitching picks them by place, so the names follow the run. This check fails
when the log names no chain end, when the entry is missing, or when the two
lists differ in any name.

Usage: check_chain_ends.py CTS_LOG CONFIG [--selftest]
The self-test drops one name from the configuration's list and must fail.
"""

import argparse
import re
import sys
import tomllib

REASON_START = "the registers at the ends of the scan chains"
LOG_LINE = re.compile(r"^CTS chain end (\S+) on (\S+)$")


def log_chain_ends(path):
    ends = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = LOG_LINE.match(line.strip())
            if match:
                ends.append(match.group(1).replace("\\[", "[").replace("\\]", "]"))
    return ends


def config_chain_ends(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = [entry for entry in config.get("timing", {}).get("offset", [])
               if str(entry.get("reason", "")).startswith(REASON_START)]
    if len(entries) != 1:
        raise SystemExit(f"CHAIN_ENDS FAIL: {len(entries)} [[timing.offset]] entries give the chain ends' reason, "
                         "one was expected")
    names = entries[0].get("name", [])
    return [names] if isinstance(names, str) else list(names)


def compare(log_ends, config_ends):
    findings = []
    if not log_ends:
        findings.append("the clock tree log names no chain end")
    for name in sorted(set(log_ends) - set(config_ends)):
        findings.append(f"{name} is a chain end in the clock tree log but has no offset in the configuration")
    for name in sorted(set(config_ends) - set(log_ends)):
        findings.append(f"{name} has an offset in the configuration but is no chain end in the clock tree log")
    return findings


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cts_log")
    parser.add_argument("config")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    log_ends = log_chain_ends(args.cts_log)
    config_ends = config_chain_ends(args.config)
    if args.selftest:
        if not config_ends:
            print("selftest: the configuration lists no chain end to drop")
            return 2
        config_ends = config_ends[1:]
    findings = compare(log_ends, config_ends)
    for finding in findings:
        print(f"CHAIN_ENDS FAIL: {finding}")
    if findings:
        if args.selftest:
            print("selftest: caught the dropped name")
        return 1
    print(f"CHAIN_ENDS PASS: {len(log_ends)} chain ends, each with its offset: {', '.join(log_ends)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Spoiled copy of a netlist for the reset input check: the domain reset stage of each
reset synchronizer (u_core_reset_sync.rst_n, u_reg_reset_sync.rst_n), which has no
asynchronous clear, becomes a flip-flop cleared by the reset input, as a synchronizer
with asynchronous assertion has it. Every register that takes the domain's reset is then
loaded under the asynchronously asserted reset, and the check must fail on them.

    reset_async_copy.py NETLIST OUT
"""
import re
import sys

DOMAINS = {"core": "core_rst_n", "reg": "reg_rst_n"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    for domain, port in DOMAINS.items():
        pattern = re.compile(
            r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)(\s+\\u_" + domain + r"_reset_sync\.rst_n\S*\s*\()(.*?)\);",
            re.S)
        matches = pattern.findall(text)
        if len(matches) != 1:
            sys.exit(f"reset_async_copy: {len(matches)} domain reset stages of u_{domain}_reset_sync, not 1")
        text = pattern.sub(
            lambda m: f"DFFASRHQNx1_ASAP7_75t_{m.group(2)}{m.group(3)}{m.group(4).rstrip()},\n"
                      f"    .RESETN({port}),\n    .SETN(1'b1)\n  );",
            text)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of an abstract and a timing model.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # PIN LEFT OUT
    lef = open(args.lef).read()
    pin = re.compile(r"^  PIN m_axis_tdata\[5\]\n.*?^  END m_axis_tdata\[5\]\n", re.S | re.M)
    lef, count = pin.subn("", lef)
    assert count == 1, "m_axis_tdata[5] not found in the abstract"
    open(os.path.join(args.out, "vse.lef"), "w").write(lef)

    # SETUP MOVED
    liberty = open(args.liberty).read()
    start = liberty.index('pin("s_axis_tvalid")')
    start = liberty.index("timing_type : setup_rising;", start)
    end = liberty.index("timing()", start)
    group = re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + 20.0:.5f}")',
                   liberty[start:end])
    open(os.path.join(args.out, "vse_ss.lib"), "w").write(liberty[:start] + group + liberty[end:])

    # MODEL CUT
    lines = liberty.splitlines(keepends=True)
    open(os.path.join(args.out, "vse_ss_cut.lib"), "w").write("".join(lines[:len(lines) // 2]))


if __name__ == "__main__":
    main()

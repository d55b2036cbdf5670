"""Writes the worst paths of a sign-off run, as the run's own timing reports give them, to a
text file for runs/: clk's two worst setup paths at SS and the worst hold path at FF (func).

    python3 scripts/worst_paths.py build/signoff/ldpc_dec "Worst paths of run X (...)" runs/X_worst_paths.txt

Fails on a missing report, a report without clk's group or with fewer than two setup paths,
and on a path that is not MET.
"""
import re
import sys


def paths(name):
    text = open(name).read()
    parts = re.split(r'(?m)^(?=Startpoint:)', text)
    return [part.rstrip() + "\n" for part in parts if part.startswith('Startpoint:')]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: worst_paths.py SIGNOFF_DIR TITLE OUT")
    folder, title, out = sys.argv[1:]
    setup = paths(f"{folder}/timing/func/SS/setup.rpt")
    clk = [path for path in setup if re.search(r'(?m)^Path Group: clk$', path)]
    hold = paths(f"{folder}/timing/func/FF/hold.rpt")
    if len(clk) < 2 or not hold:
        sys.exit(f"worst_paths: {len(clk)} clk setup paths and {len(hold)} hold paths in {folder}/timing/func")
    for path in clk[:2] + hold[:1]:
        if '(MET)' not in path:
            sys.exit("worst_paths: a path is not MET:\n" + path)
    with open(out, 'w') as handle:
        handle.write(title + "\n\n")
        handle.write("== setup, func, SS, clk ==\n" + clk[0] + "\n")
        handle.write("== setup, func, SS, next clk path ==\n" + clk[1] + "\n")
        handle.write("== hold, func, FF ==\n" + hold[0])
    print(out)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_report
import floorplan
import layout_data


def arguments(parser):
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the floorplan, with the synthesized cells")


def main(report, args):
    report.require(args.def_path, "floorplan DEF")
    report.say(f"layout {args.def_path}")
    masters = layout_data.read_lef(layout_data.kit_lefs())
    design = layout_data.read_def(args.def_path, with_nets=False)
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        raise check_report.CheckFailed(f"no LEF view of {', '.join(unknown[:5])}")
    floorplan.check_utilization(report, design, masters, key="utilization_start", macros_key="utilization_macros")


if __name__ == "__main__":
    check_report.run("utilization", sys.modules[__name__])

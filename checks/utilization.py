#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_report
import floorplan
import layout_data


def arguments(parser):
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the floorplan, with the synthesized cells")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--level-settings", help="settings of a level with a floorplan of its own, read after"
                        " --settings as the layout scripts read FLOW_LEVEL_SETTINGS")


def main(report, args):
    report.require(args.def_path, "floorplan DEF")
    report.say(f"layout {args.def_path}")
    masters = layout_data.read_lef(layout_data.kit_lefs())
    design = layout_data.read_def(args.def_path, with_nets=False)
    unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
    if unknown:
        raise check_report.CheckFailed(f"no LEF view of {', '.join(unknown[:5])}")

    # the level's starting utilization, as the floorplan check reads it
    paths = [report.require(args.settings, "flow settings")]
    if args.level_settings:
        paths.append(report.require(args.level_settings, "level settings"))
    names = set()
    for path in paths:
        names |= floorplan.set_names(path)
    os.environ["FLOW_LEVEL_SETTINGS"] = args.level_settings or ""
    settings = layout_data.read_settings(args.settings, sorted(names))
    level = floorplan.read_level(report, settings, paths)
    floorplan.check_utilization(report, design, masters, key="utilization_start", macros_key="utilization_macros",
                                level=level)


if __name__ == "__main__":
    check_report.run("utilization", sys.modules[__name__])

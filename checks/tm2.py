#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_report
from check_report import CheckFailed

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def arguments(parser):
    parser.add_argument("--gds", required=True)


def main(report, args):
    import klayout.db as db

    report.require(args.gds, "final GDS")
    report.say(f"layout {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        raise CheckFailed(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {args.gds}")
    dbu = layout.dbu

    # lines wider than 5 um survive an opening by half that width
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    report.say(f"TopMetal2: {metal.count()} merged shapes, {wide.count()} with lines wider than {WIDE_UM:g} um")

    # a wide line against every TopMetal2 shape, over a parallel run of more than 50 um
    pairs = metal.separation_check(wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Projection, None,
                                   int(round(RUN_UM / dbu)) + 1, None)
    count = pairs.count()
    for pair in list(pairs.each())[:5]:
        box = pair.bbox()
        report.say(f"      {pair.distance() * dbu:.2f} um apart near ({box.center().x * dbu:.1f}, "
                   f"{box.center().y * dbu:.1f}) um")
    report.check(count == 0, f"{count} places where a TopMetal2 line wider than {WIDE_UM:g} um runs closer than "
                 f"{SPACE_UM:g} um to another over more than {RUN_UM:g} um", key="tm2_spacing",
                 figure=f"{count} TM2.bR spacing faults")


if __name__ == "__main__":
    check_report.run("tm2", sys.modules[__name__])

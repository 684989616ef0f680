# release 1.1 on the released chip's floorplan, in a build folder of its own
set build_dir build/tpsmon_eco1
set backend_dir build/tpsmon_eco1/backend
set picture_dir build/tpsmon_eco1/flow

# Runs under openroad -python: reads the placed test database through the
# engine's odb reader and OpenSTA, and writes what it found as JSON.
import dataclasses
import json
import os
import sys

sys.path.insert(0, os.environ["BASILISK_ROOT"])

from basilisk import extract, liberty, odbread, sdc  # noqa: E402

case = os.environ["CASE_DIR"]
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = [os.path.join(lib_dir, name) for name in (
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz", "fakeram7_256x32.lib")]

design, block = odbread.load_design(os.environ["DB"], libraries)
masters = liberty.read_liberty(libraries)
netlist = odbread.read_block(block, masters=masters)
wide = odbread.read_block(block, halo_um=5.0, masters=masters)
clocks = sdc.read_clocks(design, os.environ["SDC"])
problems = {}
for label, path in (("missing", os.path.join(case, "missing.sdc")), ("broken", os.environ["BROKEN_SDC"])):
    try:
        sdc.read_clocks(design, path)
        problems[label] = "no error"
    except Exception as problem:
        problems[label] = str(problem)

design.evalTclString(f"source {os.environ['BASILISK_ROOT']}/tcl/basilisk.tcl")
tcl_digest = design.evalTclString("basilisk::netlist_digest [ord::get_db_block]")

result = {
    "netlist": dataclasses.asdict(netlist),
    "obstacles_halo_5": [dataclasses.asdict(rect) for rect in wide.obstacles],
    "clocks": clocks,
    "sdc_problems": problems,
    "digest": extract.netlist_digest(netlist),
    "tcl_digest": tcl_digest,
}
with open(os.environ["OUT_JSON"], "w") as stream:
    json.dump(result, stream, indent=1)

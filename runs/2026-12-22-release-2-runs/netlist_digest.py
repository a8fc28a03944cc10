"""Prints the netlist digest of a database as the engine computes it.

Run as: openroad -python -exit netlist_digest.py DB CHECKOUT
"""
import sys, glob
sys.path.insert(0, sys.argv[2])
from basilisk import liberty, odbread
from basilisk.stitch import open_design
from basilisk.extract import netlist_digest
libs = sorted(glob.glob("/opt/orfs/flow/platforms/asap7/lib/NLDM/*_RVT_SS_*")) + ["/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]
masters = liberty.read_liberty(libs)
tech, design = open_design(sys.argv[1], libs)
netlist = odbread.read_block(design.getBlock(), odbread.DEFAULT_HALO_UM, masters)
print(netlist_digest(netlist))

# Small database pairs for the ECO instance count

import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--cells", type=int, default=400)
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


# Build one database of a row of inverters, with the given changes
def build(name, moved=0, added=0, removed=0, resized=0):
    database = odb.dbDatabase.create()
    odb.read_lef(database, os.path.join(platform, "asap7_tech_1x_201209.lef"))
    library = odb.read_lef(database, os.path.join(platform, "asap7sc7p5t_28_R_1x_220121a.lef"))
    chip = odb.dbChip.create(database, database.getTech())
    block = odb.dbBlock.create(chip, "dts")
    block.setDieArea(odb.Rect(0, 0, 400000, 400000))
    inverter = library.findMaster("INVx1_ASAP7_75t_R")
    larger = library.findMaster("INVx2_ASAP7_75t_R")
    for index in range(args.cells - removed):
        master = larger if index < resized else inverter
        inst = odb.dbInst.create(block, master, f"u_cell_{index}")
        shift = 540 if index < moved else 0
        inst.setLocation(1000 * (index % 100) + shift, 2160 * (index // 100))
        inst.setPlacementStatus("PLACED")
    for index in range(added):
        inst = odb.dbInst.create(block, inverter, f"u_added_{index}")
        inst.setLocation(1000 * index, 300000)
        inst.setPlacementStatus("PLACED")
    path = os.path.join(args.folder, f"{name}.odb")
    odb.write_db(database, path)
    print(f"wrote {path}", flush=True)


build("base")
build("small", moved=5, added=2, removed=1, resized=1)
build("limit", moved=290, added=8, removed=2, resized=1)
build("over", moved=291, added=8, removed=2, resized=1)

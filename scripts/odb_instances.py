# ---------------------------------------------------------------------------
# odb_instances.py : lists a database's instances with their master,
#                    location, orientation and pin access pattern index
# ---------------------------------------------------------------------------
#
# Usage: openroad -python -no_init -no_splash -exit odb_instances.py DB OUT
#
# One line per instance, in the database's own order, so that two databases
# can be compared with diff. Used by repeat_stage.sh to show where two runs
# of a stage part. Fails if the database has no block.

import sys

import odb


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: odb_instances.py DB OUT")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"odb_instances: no block in {sys.argv[1]}")
    with open(sys.argv[2], "w") as out:
        for inst in chip.getBlock().getInsts():
            x, y = inst.getLocation()
            out.write(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                      f"{inst.getOrient()} pin_access {inst.getPinAccessIdx()}\n")


main()

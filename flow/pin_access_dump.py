# Writes, for every pin of every instance of a database, the instance's pin-access index and the preferred access
# points of the pin (database id and offset), one line a pin, so that two databases whose DEFs are equal can be
# compared in the records that the DEF does not carry. Run: openroad -no_init -threads 1 -python -exit
# flow/pin_access_dump.py DATABASE OUTPUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            points = " ".join("%d:%d,%d" % (point.getId(), point.getPoint()[0], point.getPoint()[1])
                              for point in iterm.getPrefAccessPoints())
            out.write("%s/%s %d %s\n" % (inst.getName(), iterm.getMTerm().getName(), inst.getPinAccessIdx(), points))

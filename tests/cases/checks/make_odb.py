"""Reads a case's DEF with its LEFs and writes it as an OpenROAD database, under each name given.

Usage: openroad -python -exit make_odb.py DEF LEF... -- ODB..."""

import sys

import odb

separator = sys.argv.index("--")
source, lefs, targets = sys.argv[1], sys.argv[2:separator], sys.argv[separator + 1:]
db = odb.dbDatabase.create()
for lef in lefs:
    odb.read_lef(db, lef)
odb.read_def(db.getTech(), source)
for target in targets:
    odb.write_db(db, target)

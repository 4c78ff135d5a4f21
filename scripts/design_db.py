# Database reader for the check scripts

import os

import odb

# The databases stay referenced for the life of the script, so that their blocks remain valid.
_databases = []


def open_block(path, fail):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    _databases.append(database)
    return chip.getBlock()

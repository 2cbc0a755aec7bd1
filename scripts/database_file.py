import odb


def read_database(path, fail):
    """The OpenDB database at path. read_db aborts the whole process on a file that is not a database, so the
    file's magic number is tried first."""
    try:
        with open(path, "rb") as stream:
            magic = stream.read(8)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if magic != b"EHTABDAN":
        fail(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        fail(f"cannot read {path}")
    return database

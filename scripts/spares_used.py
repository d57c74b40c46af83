import re

NAME = re.compile(r"spare_g\d+_[a-z0-9]+")


def read(path):
    """the spares that a change file puts to use, one instance name a line; none without a file"""
    used = []
    if not path:
        return used
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.split("#", 1)[0].strip()
            if not name:
                continue
            if not NAME.fullmatch(name):
                raise ValueError(f"{path}:{number}: '{line.strip()}' is no spare instance name")
            if name in used:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            used.append(name)
    return used

import re

COLUMNS = ["group", "scope", "gate", "enable", "registers", "flops", "opens", "reason", "change"]
PATH = re.compile(r"^[A-Za-z_]\w*(\[\d+\])?(\.[A-Za-z_]\w*(\[\d+\])?)*$")

# load: the registers loaded on every edge before gating and now hold while
# closed; enable: the gate took over an enable under which they already held
CHANGES = ("load", "enable")


class GroupError(Exception):
    pass


def read_groups(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise GroupError(f"cannot read the group list: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise GroupError(f"{path}: the header is not {' '.join(COLUMNS)}")

    groups = []
    names = set()
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise GroupError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        group = dict(zip(COLUMNS, fields))
        group["registers"] = group["registers"].split()
        if not re.match(r"^\w+$", group["group"]):
            raise GroupError(f"{path}:{number}: group name {group['group']!r}")
        if group["group"] in names:
            raise GroupError(f"{path}:{number}: group {group['group']} listed twice")
        names.add(group["group"])
        for column in ("scope", "gate"):
            if not PATH.match(group[column]):
                raise GroupError(f"{path}:{number}: {column} {group[column]!r} is not an instance or signal path")

        # the enable pin as an OR of signals below the scope
        terms = [term.strip() for term in group["enable"].split("|")]
        for term in terms:
            if not PATH.match(term):
                raise GroupError(f"{path}:{number}: enable term {term!r} is not a signal path")
        if len(set(terms)) != len(terms):
            raise GroupError(f"{path}:{number}: enable {group['enable']!r} names a signal twice")
        group["enable_terms"] = terms
        if group["change"] not in CHANGES:
            raise GroupError(f"{path}:{number}: change {group['change']!r} is not one of {', '.join(CHANGES)}")
        if not group["registers"]:
            raise GroupError(f"{path}:{number}: group {group['group']} names no register")
        for register in group["registers"]:
            if not PATH.match(register):
                raise GroupError(f"{path}:{number}: register {register!r} is not a path")
        if not group["flops"].isdigit():
            raise GroupError(f"{path}:{number}: flops {group['flops']!r} is not a count")
        group["flops"] = int(group["flops"])
        group["line"] = number
        groups.append(group)
    if not groups:
        raise GroupError(f"{path}: no group listed")
    return groups


def select(groups, wanted):
    if not wanted:
        return groups
    known = {group["group"] for group in groups}
    unknown = [name for name in wanted if name not in known]
    if unknown:
        raise GroupError("no such group: " + ", ".join(unknown))
    return [group for group in groups if group["group"] in wanted]

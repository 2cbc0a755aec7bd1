import re


# SRAM roles by instance path, as flow/macro_plan.tcl finds them: the ZC
# store, the tracking SRAM and estimate banks E0 to E3, each of one macro or
# of the slices g_slice[k] of its wrapper
def name_role(name):
    name = name.lower()
    if "zc" in name:
        return "zc"
    if "track" in name:
        return "tracking"
    match = re.search(r"(?:^|[^a-z])e([0-3])(?![0-9])", name) or re.search(r"\[([0-3])\\?\]", name)
    if match:
        return "e" + match.group(1)
    return None


def macro_role(inst):
    if not inst.getMaster().isBlock():
        return None
    return name_role(inst.getName())


def name_slice(name):
    match = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else 0


def macro_slice(inst):
    return name_slice(inst.getName())

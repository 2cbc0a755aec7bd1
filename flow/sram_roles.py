import re


# SRAM roles, by the same names as flow/macros.tcl
def macro_role(inst):
    name = inst.getName().lower()
    master = inst.getMaster().getName()
    if master == "fakeram_256x128":
        if "zc" in name:
            return "zc"
        if "track" in name:
            return "tracking"
    if master == "fakeram_256x64":
        match = re.search(r"(?:^|[^a-z])e([0-3])(?![0-9])", name) or re.search(r"\[([0-3])\\?\]", name)
        if match:
            return "e" + match.group(1)
    return None

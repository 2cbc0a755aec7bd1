import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_session import Log, reports, results  # noqa: E402

here = os.path.dirname(os.path.abspath(__file__))
log = Log(f"{reports}/6_metal_route.txt")
note = log.note
fail = log.fail
tool = os.environ.get("OPENROAD_EXE", "openroad")


def run(command, **settings):
    """Exit status, seconds and peak memory in GB of one tool run."""
    begun = time.time()
    child = subprocess.Popen(command, env={**os.environ, **settings})
    _, status, usage = os.wait4(child.pid, 0)
    return os.waitstatus_to_exitcode(status), time.time() - begun, usage.ru_maxrss / 1e6


# rounds
# The router keeps its first view of the design for the rest of a session, so
# each round routes in a session of its own. A round's routes are spliced and
# checked as the revision will be, and the patch nets of its markers are
# routed again in the next round.
rounds = int(os.environ.get("PCA_METAL_ROUNDS", "3"))
for round_number in range(1, rounds + 1):
    status, route_time, route_memory = run([tool, "-exit", "-no_init", "-no_splash", "-threads",
                                            os.environ.get("NUM_CORES", "8"), "-python", f"{here}/metal_route.py"],
                                           PCA_METAL_ROUND=str(round_number))
    if status < 0:
        fail(f"routing of round {round_number} was killed by signal {-status}, for example by the kernel for memory")
    if status:
        fail(f"routing of round {round_number} failed")
    with open(f"{reports}/6_metal_route_{round_number}.txt") as channel:
        log.channel.write(channel.read())

    status, splice_time, splice_memory = run([tool, "-exit", "-no_splash", "-python", f"{here}/metal_splice.py"])
    if status:
        fail(f"splice of round {round_number} failed")
    markers_file = f"{results}/6_metal_markers_{round_number}.txt"
    status, check_time, check_memory = run([tool, "-exit", "-no_splash", "-python", f"{here}/metal_check.py",
                                            f"{results}/6_1_fill.odb", f"{results}/6_metal_nets.txt",
                                            "--report", f"{reports}/6_metal_check_{round_number}.txt",
                                            "--markers", markers_file])
    if status not in (0, 1):
        fail(f"check of round {round_number} could not run")
    with open(markers_file) as channel:
        found = channel.read().splitlines()
    if bool(found) != bool(status):
        fail(f"check of round {round_number} gave {len(found)} markers and status {status}")
    note(f"round {round_number}: route {route_time:.0f} s {route_memory:.1f} GB, "
         f"splice {splice_time:.0f} s {splice_memory:.1f} GB, check {check_time:.0f} s {check_memory:.1f} GB, "
         f"{len(found)} markers on patch nets")
    for line in found:
        note(f"  {line}")
    if not found:
        break
    if round_number == rounds:
        fail(f"{len(found)} markers on patch nets after {rounds} rounds")

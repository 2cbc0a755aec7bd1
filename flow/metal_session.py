import os
import sys

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]


class Log:
    """Lines to the terminal and to a report of the step."""

    def __init__(self, path):
        self.channel = open(path, "w", buffering=1)

    def note(self, text):
        print(text, flush=True)
        self.channel.write(text + "\n")

    def fail(self, text):
        self.note(f"error: {text}")
        sys.exit(1)


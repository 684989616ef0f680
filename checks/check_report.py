import fcntl
import os
import sys
import traceback


class CheckFailed(Exception):
    pass


class MissingInput(CheckFailed):
    pass


class Report:
    def __init__(self, name, directory="build/checks", key_prefix=""):
        self.name = name
        self.directory = directory
        self.key_prefix = key_prefix
        self.lines = []
        self.failures = []
        self.pending = []

    def say(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        rows = [[str(cell) for cell in row] for row in rows]
        widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            self.say("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def check(self, passed, text, key=None, figure=None):
        self.say(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)
            if key:
                self.pending.append((self.key_prefix + key, figure or text))
        return passed

    def require(self, path, what):
        if not path or not os.path.exists(path):
            raise MissingInput(f"missing input: {what} ({path or 'not given'})")
        return path

    def finish(self):
        os.makedirs(self.directory, exist_ok=True)
        verdict = "FAIL" if self.failures else "PASS"
        if self.failures:
            self.say()
            self.say(f"{len(self.failures)} failed: " + "; ".join(self.failures[:5])
                     + (" ..." if len(self.failures) > 5 else ""))
        self.say(f"{self.name}: {verdict}")
        text = "\n".join(self.lines) + "\n"
        with open(os.path.join(self.directory, self.name + ".txt"), "w") as handle:
            handle.write(text)
        sys.stdout.write(text)
        self.write_pending()
        return 1 if self.failures else 0

    def write_pending(self):
        # only this check's rows are replaced, under a lock because make may run checks side by side
        path = os.path.join(self.directory, "pending.txt")
        with open(path, "a+") as handle:
            fcntl.flock(handle, fcntl.LOCK_EX)
            handle.seek(0)
            kept = [row for row in handle.read().splitlines()
                    if row.strip() and not self.owns(row.split()[0])]
            figures = {}
            for key, figure in self.pending:
                if figure not in figures.setdefault(key, []):
                    figures[key].append(figure)
            kept += [f"{key}  {'; '.join(items)}" for key, items in figures.items()]
            handle.seek(0)
            handle.truncate()
            handle.write("".join(row + "\n" for row in sorted(kept)))

    def owns(self, key):
        name = self.key_prefix + self.name
        return key == name or key.startswith(name + "_")


def run(name, body, argv=None):
    """Run body(report, args) and turn any exception into a failed report."""
    import argparse

    parser = argparse.ArgumentParser(prog=name)
    parser.add_argument("--report-dir", default="build/checks")
    parser.add_argument("--key-prefix", default="", help="put before every pending key, to tell levels apart")
    body.arguments(parser)
    args = parser.parse_args(argv)
    report = Report(name, args.report_dir, args.key_prefix)
    try:
        body.main(report, args)
    except MissingInput as error:
        report.check(False, str(error), key=name, figure=str(error))
    except CheckFailed as error:
        report.check(False, f"check could not run: {error}", key=name, figure=f"could not run: {error}")
    except Exception as error:
        report.say(traceback.format_exc().rstrip())
        report.check(False, f"check could not run: {error!r}", key=name, figure=f"could not run: {error!r}")
    sys.exit(report.finish())

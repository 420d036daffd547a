"""Verilator builds that are kept while their command and sources are unchanged."""

import hashlib
import pathlib
import subprocess

# The C++ is compiled without optimization: that takes a fifth of the time,
# and the runs stay within seconds.
FLAGS = ["--binary", "--timing", "-j", "1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style"]


class BuildError(RuntimeError):
    pass


def start(objects, top, sources, options=(), depends=()):
    """Start a build and return the call that waits for it, or None when the kept build matches."""
    objects = pathlib.Path(objects)
    command = ["verilator", *FLAGS, *options, "--top-module", top, "-Mdir", str(objects), *map(str, sources)]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in [*sources, *depends]:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = objects / "sources.sha256"
    image = objects / f"V{top}"
    if image.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return None
    if stamp.exists():
        stamp.unlink()
    objects.mkdir(parents=True, exist_ok=True)
    log = open(objects / "compile.log", "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)

    def finish():
        process.wait()
        log.close()
        if process.returncode != 0:
            raise BuildError(f"verilator failed, see {objects / 'compile.log'}")
        stamp.write_text(digest.hexdigest())

    return finish


def build(objects, top, sources, options=(), depends=()):
    finish = start(objects, top, sources, options, depends)
    if finish is not None:
        finish()
    return pathlib.Path(objects) / f"V{top}"

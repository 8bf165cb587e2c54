# ----------------------------------------------------------------------------
# write_manifest.py    Size, sha256 and commit of each hand-off view
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys


def fail(message, status=1):
    print("write_manifest: " + message, file=sys.stderr)
    sys.exit(status)


def commit_of(repository):
    try:
        head = subprocess.run(["git", "-C", repository, "rev-parse", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", repository, "status", "--porcelain"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail("cannot read the commit: %s" % error, 2)
    return head + ("-dirty" if changes else "")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the views folder")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", default="manifest.txt", help="name inside the folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--repository", default=".")
    parser.add_argument("files", nargs="+", help="view files, relative to the folder")
    arguments = parser.parse_args()

    # Every view listed must be there and hold something
    rows = []
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            fail("missing view " + path)
        size = os.path.getsize(path)
        if size == 0:
            fail("empty view " + path)
        rows.append((name, size, sha256_of(path)))

    commit = commit_of(arguments.repository)
    width = max(len(name) for name, _, _ in rows)
    lines = ["# Hand-off views of %s" % arguments.design,
             "# commit %s" % commit,
             "",
             "%-*s  %12s  %s" % (width, "file", "bytes", "sha256")]
    for name, size, digest in rows:
        lines.append("%-*s  %12d  %s" % (width, name, size, digest))

    manifest = os.path.join(arguments.folder, arguments.out)
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("write_manifest: %s, %d views, commit %s" % (manifest, len(rows), commit))


if __name__ == "__main__":
    main()

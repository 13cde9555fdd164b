"""Table of the MD5 of every stage output in a build folder.

Each stage's stamp (flow/stage.py) holds the MD5 of the files the stage wrote.
This writes them as one table, stages in the order they finished, so that two
builds of one commit can be compared stage by stage:

    python3 flow/stage_digests.py STAMPS_FOLDER TABLE

It stops on a stamp without output digests (written before stage.py recorded
them) and on an output whose file no longer has the MD5 its stamp holds.
"""
import json
import os
import sys

from stage import file_md5


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stage_digests.py STAMPS_FOLDER TABLE")
    stamps, table = sys.argv[1], sys.argv[2]
    if not os.path.isdir(stamps):
        sys.exit(f"stage digests: no stamps folder {stamps}")
    entries = []
    for name in sorted(os.listdir(stamps)):
        with open(os.path.join(stamps, name)) as handle:
            stamp = json.load(handle)
        if "outputs" not in stamp:
            sys.exit(f"stage digests: stamp {name} holds no output digests; run its stage again")
        entries.append((stamp["finished"], name, stamp["outputs"]))
    if not entries:
        sys.exit(f"stage digests: no stamps in {stamps}")
    lines = ["# MD5 of each stage's outputs, stages in the order they finished (flow/stage_digests.py)",
             "# stage                      md5                               output"]
    changed = []
    for _, name, outputs in sorted(entries):
        for path, md5 in outputs.items():
            if not os.path.isfile(path):
                changed.append(f"{path} (missing)")
            elif file_md5(path) != md5:
                changed.append(path)
            lines.append(f"{name:28s} {md5}  {path}")
    if changed:
        sys.exit("stage digests: outputs changed since their stage ran: " + ", ".join(changed))
    os.makedirs(os.path.dirname(table) or ".", exist_ok=True)
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"stage digests: {len(lines) - 2} outputs of {len(entries)} stages in {table}")


if __name__ == "__main__":
    main()

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(inputs, settings, command):
    hasher = hashlib.sha256()
    hasher.update(json.dumps(command).encode())
    for name in settings:
        hasher.update(f"{name}={os.environ.get(name, '')}\n".encode())
    for path in inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def file_md5(path):
    hasher = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    name = os.path.basename(args.stamp)

    current = digest(args.inputs, args.settings, command)
    if os.path.isfile(args.stamp) and all(os.path.isfile(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if json.load(handle).get("digest") == current:
                print(f"{name}: up to date")
                return 0

    os.makedirs(os.path.dirname(args.stamp), exist_ok=True)
    os.makedirs(os.path.dirname(args.log), exist_ok=True)
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"{name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode != 0:
        with open(args.log) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        print(f"{name}: failed after {seconds:.0f} s (exit {result.returncode})")
        return 1
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{name}: finished without {' '.join(missing)}")
        return 1
    with open(args.stamp, "w") as handle:
        json.dump({"digest": current, "seconds": round(seconds), "finished": time.strftime("%Y-%m-%d %H:%M:%S"),
                   "outputs": {path: file_md5(path) for path in args.outputs}}, handle)
    print(f"{name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

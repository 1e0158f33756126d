#!/usr/bin/env bash
# ============================================================================
# gds_stamps_check.sh : scripts/gds_zero_stamps.py on streams made here
# ============================================================================
# Two streams of one small library, written with different dates, must be
# equal byte for byte after the script and differ before it; a stream cut
# short and a stream without ENDLIB must make the script fail.

set -eu
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 - "$work" <<'PY'
import struct, sys
work = sys.argv[1]

def record(kind, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, dtype) + payload

def date(year, month, day, hour, minute, second):
    one = struct.pack(">6h", year, month, day, hour, minute, second)
    return one + one

def stream(stamp, end=True):
    data = record(0x00, 0x02, struct.pack(">h", 600))
    data += record(0x01, 0x02, stamp)
    data += record(0x02, 0x06, b"LIB\0")
    data += record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0") + bytes.fromhex("3944b82fa09b5a54"))
    data += record(0x05, 0x02, stamp)
    data += record(0x06, 0x06, b"TOP\0")
    data += record(0x07, 0x00)
    if end:
        data += record(0x04, 0x00)
    return data

open(f"{work}/a.gds", "wb").write(stream(date(2026, 12, 23, 10, 0, 0)))
open(f"{work}/b.gds", "wb").write(stream(date(2026, 12, 24, 11, 30, 5)))
open(f"{work}/cut.gds", "wb").write(stream(date(2026, 12, 23, 10, 0, 0))[:-6])
open(f"{work}/open.gds", "wb").write(stream(date(2026, 12, 23, 10, 0, 0), end=False))
PY

cmp -s "$work/a.gds" "$work/b.gds" && { echo "FAIL: the two streams are equal before the script"; exit 1; }
python3 scripts/gds_zero_stamps.py "$work/a.gds"
python3 scripts/gds_zero_stamps.py "$work/b.gds"
cmp "$work/a.gds" "$work/b.gds" || { echo "FAIL: the streams differ after the script"; exit 1; }
for bad in cut open; do
  if python3 scripts/gds_zero_stamps.py "$work/$bad.gds"; then
    echo "FAIL: the script passed the bad stream $bad.gds"
    exit 1
  fi
  echo "the bad stream $bad.gds was refused, as it should be"
done
echo "PASS: gds_zero_stamps clears the dates and refuses bad streams"

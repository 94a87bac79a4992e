# ======================================================================
# gds_dates.py  Copy of a GDS file with its creation dates set to zero
# ======================================================================
# Usage: python3 gds_dates.py IN.gds OUT.gds
# The flow's GDS carries the time of the run in its library and structure
# headers (BGNLIB, BGNSTR), so two runs that draw the same layout give
# different files. The hand-off copy has those dates zeroed, so that its
# size and sha256 in the manifest follow the layout alone. Every other
# record is copied unchanged.
import struct
import sys

src, dst = sys.argv[1:3]
data = open(src, "rb").read()
out = bytearray()
pos = 0
stamped = 0
while pos < len(data):
    if pos + 4 > len(data):
        sys.exit(f"gds_dates: {src}: record header cut at byte {pos}")
    length = struct.unpack(">H", data[pos:pos + 2])[0]
    if length < 4 or pos + length > len(data):
        sys.exit(f"gds_dates: {src}: bad record length {length} at byte {pos}")
    record = data[pos:pos + length]
    if record[2:4] in (b"\x01\x02", b"\x05\x02"):
        record = record[:4] + bytes(length - 4)
        stamped += 1
    out += record
    pos += length
    if record[2:4] == b"\x04\x00":
        break
if not stamped:
    sys.exit(f"gds_dates: {src}: no BGNLIB or BGNSTR record")
open(dst, "wb").write(out)
print(f"gds_dates: {stamped} dated headers zeroed, {len(out)} bytes written to {dst}")

# Routed length of a sample of signal nets on each layer, and their via count, from a routed database
# Run: openroad -python -no_splash -exit scripts/wire_rc/lengths.py DATABASE OUT.csv [STEP]
# Every STEP-th signal net with wires is taken (7 by default). Lengths are centre-line lengths in um, from the
# router's own path points; the layer changes at each via.
import sys
import odb

database, out_name = sys.argv[1], sys.argv[2]
step = int(sys.argv[3]) if len(sys.argv) > 3 else 7
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
decoder = odb.dbWireDecoder
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
count = 0
taken = 0
with open(out_name, "w") as out:
    out.write("net," + ",".join(layers) + ",vias\n")
    for net in block.getNets():
        if net.getSigType() != "SIGNAL" or net.getWire() is None:
            continue
        count += 1
        if count % step:
            continue
        length = dict.fromkeys(layers, 0.0)
        vias = 0
        wire = decoder()
        wire.begin(net.getWire())
        layer = None
        last = None
        op = wire.next()
        while op != decoder.END_DECODE:
            if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                layer = wire.getLayer().getName()
                last = None
            elif op in (decoder.POINT, decoder.POINT_EXT):
                x, y = wire.getPoint()[:2]
                if last is not None:
                    if layer not in length:
                        raise SystemExit(f"net {net.getName()} has wire on {layer}, outside {layers}")
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
                last = (x, y)
            elif op in (decoder.VIA, decoder.TECH_VIA):
                vias += 1
                via = wire.getTechVia() if op == decoder.TECH_VIA else wire.getVia()
                top = via.getTopLayer().getName()
                layer = via.getBottomLayer().getName() if layer == top else top
            op = wire.next()
        out.write(net.getName() + "," + ",".join("%.4f" % length[l] for l in layers) + ",%d\n" % vias)
        taken += 1
if taken < 1000:
    raise SystemExit(f"only {taken} nets sampled")
print(f"{taken} of {count} routed signal nets sampled into {out_name}")

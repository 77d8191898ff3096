import re
import sys

WEST_TO_EAST = 4
WEST_TO_STORE = 4
MATCH_REGISTER_TO_PORT = 5
ENGINES = 8


def main():
    text = open(sys.argv[1]).read()
    misses = []
    if "BENCH PASS" not in text:
        misses.append("the testbench did not pass")

    rows = []
    for engine in range(ENGINES):
        bench = re.search(rf"^LATENCY engine {engine} column (\d+): west to east (\d+), west to record (\d+), "
                          rf"match register to port (\d+)", text, re.M)
        store = re.findall(rf"^PROBE engine {engine}: west to store (\d+)", text, re.M)
        register = re.findall(rf"^PROBE engine {engine}: west to match register (\d+)", text, re.M)
        if not bench or len(store) != 1 or len(register) != 1:
            misses.append(f"engine {engine}: counts missing from the run")
            continue
        column, east, record, bench_port = (int(value) for value in bench.groups())
        store = int(store[0])
        port = record - int(register[0])
        rows.append((engine, column, east, store, port))
        if east > WEST_TO_EAST:
            misses.append(f"engine {engine}: west to east {east}, limit {WEST_TO_EAST}")
        if store > WEST_TO_STORE:
            misses.append(f"engine {engine}: west to context store {store}, limit {WEST_TO_STORE}")
        if port > MATCH_REGISTER_TO_PORT:
            misses.append(f"engine {engine}: match register to port {port}, limit {MATCH_REGISTER_TO_PORT}")
        if port != bench_port:
            misses.append(f"engine {engine}: match register to port counted {port}, the testbench gives {bench_port}")

    print("engine column west-to-east west-to-store match-register-to-port")
    for row in rows:
        print("%6d %6d %12d %13d %22d" % row)
    for miss in misses:
        print(f"MISS {miss}")
    print("LATENCY FAIL" if misses else "LATENCY PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

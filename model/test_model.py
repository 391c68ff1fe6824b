import io
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sched_model import (ACT, OP_CONFIG, OP_READ, OP_RESERVED, OP_WRITE, PRE, RD, WR, Registers,
                         RuleError, Scheduler, check_trace, config_packet, decode_command,
                         decode_packet, encode_command, idle_latency, make_address, map_address,
                         parse_stimulus, request_packet, run_stimulus, run_workload)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases", "trace")
DIRECTED = os.path.join(HERE, "..", "tests", "cases", "directed")
MODEL = os.path.join(HERE, "sched_model.py")


def run(requests, fences=(), cycles=0):
    trace = io.StringIO()
    scheduler = Scheduler(trace=trace)
    fences = sorted(fences)
    pm_req = pm_mode = hold = 0
    lower = None
    position = 0
    while position < len(requests) or scheduler.cycle < cycles or fences or pm_req:
        if fences and scheduler.cycle >= fences[0][0] and not pm_req and not scheduler.ack:
            _, pm_mode, hold = fences.pop(0)
            pm_req = 1
        if pm_req and scheduler.ack and lower is None:
            lower = scheduler.cycle + hold
        if lower is not None and scheduler.cycle >= lower:
            pm_req = 0
            lower = None
        offer = requests[position] if position < len(requests) else None
        if scheduler.step(offer, pm_req, pm_mode) or offer is None:
            position += 1
        assert scheduler.cycle < 100000
    scheduler.run_until_idle()
    scheduler.emit(scheduler.cycle, "end")
    return scheduler, trace.getvalue().splitlines()


def mixed_requests(count, seed=7):
    requests = []
    for index in range(count):
        op = OP_WRITE if index % 3 == 0 else OP_READ
        address = (index * 32 * 37 + seed * 4096) % (1 << 22)
        requests.append(request_packet(op, index, address))
    return requests


def commands(lines, channel=0):
    found = []
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[2] == "dfi" and int(fields[1]) == channel:
            found.append((int(fields[0]), decode_command(int(fields[3], 16))))
    return found


# PACKETS AND REGISTERS
def test_address_map():
    address = make_address(channel=2, group=3, bank=1, row=0x1234, column=45)
    assert map_address(address) == (2, 3, 45, 1, 0x1234)
    assert map_address(address | 0x1F | 0xAB << 32) == map_address(address)
    assert map_address(0x0100_0000).row == 128
    assert [map_address(index * 32).channel for index in range(5)] == [0, 1, 2, 3, 0]
    assert [map_address(index * 128).group for index in range(5)] == [0, 1, 2, 3, 0]


def test_packet_fields():
    packet = decode_packet(request_packet(OP_WRITE, 0xABC, 0x12_3456_7890, qos=3) | 0x5A << 40)
    assert (packet.op, packet.ident, packet.qos, packet.address) == (OP_WRITE, 0xABC, 3,
                                                                     0x12_3456_7890)
    packet = decode_packet(config_packet(0x41, 0x99) | 0xFFFF << 16)
    assert (packet.op, packet.register, packet.value) == (OP_CONFIG, 0x41, 0x99)


def test_register_reset_values_and_clamps():
    registers = Registers()
    assert registers.timing(0).tRCD == 12 and registers.timing(1).RL == 20
    assert registers.timing(2).tCCD_L == 5 and registers.timing(3).tFAW == 20
    assert registers.urgency == [255, 128, 64, 16]
    registers.write(0x07, 1)
    registers.write(0x1E, 3)
    registers.write(0x20, 0)
    registers.write(0x3D, 200)
    registers.write(0x43, 0)
    registers.write(0x50, 7)
    assert registers.timing(0).tCCD_S == 4
    assert registers.timing(1).RL == 8
    assert registers.timing(2).tRCD == 2
    assert registers.timing(3).tWR == 200
    assert registers.urgency == [255, 128, 64, 0]


def test_command_encoding():
    word = encode_command(RD, bank=13, column=63, ident=0xFFF)
    assert word & 7 == 2 and word >> 3 & 15 == 13 and word >> 7 & 63 == 63
    assert word >> 13 & 0x1FF == 0x1FF and word >> 22 & 7 == 7 and word >> 25 == 0
    assert decode_command(encode_command(ACT, 5, row=0x7FFF)) == (ACT, 5, 0x7FFF, 0, 0)
    assert decode_command(encode_command(WR, 2, column=9, ident=0x805)) == (WR, 2, 0, 9, 0x805)
    for bad in (5, 6, 7, 1 << 25, PRE | 1 << 7, ACT | 1 << 22):
        try:
            decode_command(bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad:x} decoded")


# TRACE CHECKER
def test_trace_cases():
    names = sorted(name for name in os.listdir(CASES) if name.endswith(".trace"))
    assert len(names) > 30
    for name in names:
        with open(os.path.join(CASES, name)) as handle:
            lines = handle.read().splitlines()
        expect = next(line.split()[2] for line in lines if line.startswith("# expect"))
        try:
            check_trace(lines)
        except RuleError as error:
            assert expect != "pass", f"{name}: {error}"
            assert error.rule == expect, f"{name}: expected {expect}, got {error}"
            continue
        assert expect == "pass", f"{name}: passed, expected {expect}"


def test_check_command_exit_codes():
    good = os.path.join(CASES, "good_basic.trace")
    bad = os.path.join(CASES, "tRCD.trace")
    assert subprocess.run([sys.executable, MODEL, "check", good],
                          capture_output=True).returncode == 0
    result = subprocess.run([sys.executable, MODEL, "check", bad], capture_output=True, text=True)
    assert result.returncode == 1 and "[tRCD]" in result.stdout
    assert subprocess.run([sys.executable, MODEL, "check", bad + ".missing"],
                          capture_output=True).returncode != 0


def test_empty_trace_fails():
    try:
        check_trace([])
    except RuleError as error:
        assert error.rule == "reset"
        return
    raise AssertionError("an empty trace passed")


def test_release_state_from_swap_line():
    lines = [f"{cycle} reset" for cycle in range(4)] + ["4 swap 2"]
    lines.append(f"28 0 dfi {encode_command(PRE, 0):010x}")
    check_trace(lines)
    lines[-1] = f"27 0 dfi {encode_command(PRE, 0):010x}"
    try:
        check_trace(lines)
    except RuleError as error:
        assert error.rule == "tRAS"
        return
    raise AssertionError("PRE inside NRZ tRAS passed")


# SCHEDULER MODEL
def test_idle_latency():
    assert idle_latency() == 5


def test_workload_fill_and_trace():
    trace = io.StringIO()
    result = run_workload(seed=1, trace=trace)
    assert result["requests"] == 5120
    assert result["fill"] >= 85.0, result
    checker = check_trace(trace.getvalue().splitlines())
    assert checker.requests == []


def test_mixed_traffic_trace():
    scheduler, lines = run(mixed_requests(800))
    checker = check_trace(lines)
    assert len(scheduler.issued) == 800 and checker.requests == []


def test_queue_capacity_while_stopped():
    scheduler = Scheduler()
    for _ in range(100):
        scheduler.step()
    accepted = 0
    for index in range(80):
        packet = request_packet(OP_READ, index, make_address(0, 0, 0, 0, index % 64))
        accepted += scheduler.step(packet, 1, 0)
    assert accepted == 34 + 4


def test_sequence_span():
    scheduler = Scheduler()
    for _ in range(100):
        scheduler.step()
    accepted = 0
    for index in range(300):
        packet = request_packet(OP_READ, index, make_address(0, index % 4, 0, 0, index % 64))
        accepted += scheduler.step(packet, 1, 0)
    assert accepted == 129


def test_same_address_order():
    address = make_address(1, 2, 3, 40, 7)
    other_row = make_address(1, 2, 3, 41, 7)
    requests = [request_packet(OP_READ, 1, other_row), request_packet(OP_WRITE, 2, address),
                request_packet(OP_READ, 3, address), request_packet(OP_WRITE, 4, address)]
    scheduler, lines = run(requests)
    check_trace(lines)
    order = [entry.ident for entry, _ in scheduler.issued if entry.row == 40]
    assert order == [2, 3, 4]


def test_row_hits_pass_a_miss_until_urgent():
    miss = request_packet(OP_READ, 0, make_address(0, 0, 0, 9, 0), qos=3)
    hits = [request_packet(OP_READ, 1 + index, make_address(0, 0, 0, 0, index)) for index in
            range(3)]
    opener = request_packet(OP_READ, 50, make_address(0, 0, 0, 0, 60))
    late = [request_packet(OP_READ, 10 + index, make_address(0, 0, 0, 0, 10 + index), qos=0)
            for index in range(40)]
    scheduler, lines = run([opener] + [None] * 100 + [miss] + hits + late)
    check_trace(lines)
    order = [entry.ident for entry, _ in scheduler.issued]
    assert order.index(0) > order.index(1)
    assert order.index(0) < order.index(49)


def test_config_write_to_active_table_waits_for_idle():
    requests = [request_packet(OP_READ, index, index * 32) for index in range(40)]
    requests.append(config_packet(0x00, 20))
    requests += [request_packet(OP_READ, 100 + index, 0x4000 + index * 32) for index in range(8)]
    scheduler, lines = run(requests)
    check_trace(lines)
    table = [int(line.split()[0]) for line in lines if " table " in line]
    before = [cycle for entry, cycle in scheduler.issued if entry.ident < 100]
    after = [cycle for entry, cycle in scheduler.issued if entry.ident >= 100]
    assert max(before) < table[0] < min(after)


def test_reserved_packet_dropped():
    requests = [request_packet(OP_RESERVED, 5, 0), request_packet(OP_READ, 6, 0)]
    scheduler, lines = run(requests)
    check_trace(lines)
    assert [entry.ident for entry, _ in scheduler.issued] == [6]


def test_retime_under_load():
    scheduler, lines = run(mixed_requests(900), [(300, 2, 20), (700, 0, 5)])
    check_trace(lines)
    assert scheduler.active == 0
    assert sum(" swap " in line for line in lines) == 2


def test_drain_and_refresh_hold():
    scheduler, lines = run(mixed_requests(900), [(300, 1, 10), (800, 1, 10)])
    check_trace(lines)
    assert scheduler.active == 1
    ack = [int(line.split()[0]) for line in lines if line.endswith("pm 1 1 1")]
    assert len(ack) == 2
    held = [command.kind for cycle, command in commands(lines) if 804 <= cycle < ack[1]]
    assert held and set(held) == {PRE}


def test_pm_request_at_release_is_served():
    scheduler = Scheduler(state=0)
    acked = False
    for _ in range(60):
        scheduler.step(None, 1, 2)
        acked = acked or scheduler.ack
    assert acked and scheduler.active == 2


def test_retime_holds_cas_behind_old_burst():
    trace = io.StringIO()
    scheduler = Scheduler(trace=trace)
    for index in range(6):
        scheduler.step(request_packet(OP_READ, index, make_address(0, index % 2, 0, 0, index)))
    while not scheduler.issued:
        scheduler.step()
    while not scheduler.ack:
        scheduler.step(None, 1, 2)
    scheduler.step(None, 0, 2)
    scheduler.run_until_idle()
    scheduler.emit(scheduler.cycle, "end")
    lines = trace.getvalue().splitlines()
    check_trace(lines)
    swap = next(int(line.split()[0]) for line in lines if " swap " in line)
    old_end = max(cycle + 16 + 4 for _, cycle in scheduler.issued if cycle < swap)
    new_reads = [cycle for _, cycle in scheduler.issued if cycle > swap]
    assert new_reads and min(new_reads) + 12 >= old_end


# DIRECTED CASES
def directed_runs(name):
    with open(os.path.join(DIRECTED, name)) as handle:
        lines = handle.read().splitlines()
    sweeps = [line.split()[2:] for line in lines if line.startswith("# sweep")]
    if not sweeps:
        return [lines]
    at, low, high = (int(field) for field in sweeps[0])
    runs = []
    for cycle in range(low, high + 1):
        runs.append([f"{cycle} " + line.split(" ", 1)[1] if line.startswith(f"{at} ") else line
                     for line in lines])
    return runs


def test_directed_cases():
    names = sorted(name for name in os.listdir(DIRECTED) if name.endswith(".stim"))
    assert len(names) == 13
    for name in names:
        for lines in directed_runs(name):
            trace = io.StringIO()
            run_stimulus(lines, trace)
            try:
                check_trace(trace.getvalue().splitlines())
            except RuleError as error:
                raise AssertionError(f"{name}: {error}")


def test_directed_log_limit():
    (lines,) = directed_runs("picker_log_in_flight.stim")
    trace = io.StringIO()
    run_stimulus(lines, trace)
    output = trace.getvalue().splitlines()
    reads = [cycle for cycle, command in commands(output) if command.kind == RD]
    notices = [int(line.split()[0]) for line in output if " 0 ntc " in line]
    assert len(reads) == 40 and reads[32] >= notices[0]


def test_directed_swap_holds_pre():
    for lines in directed_runs("protocol_swap_twr.stim"):
        trace = io.StringIO()
        run_stimulus(lines, trace)
        output = trace.getvalue().splitlines()
        swap = next(int(line.split()[0]) for line in output if " swap " in line)
        writes = [cycle for cycle, command in commands(output) if command.kind == WR]
        pres = [cycle for cycle, command in commands(output) if command.kind == PRE and
                cycle > swap]
        if writes[0] < swap:
            assert pres[0] >= writes[0] + 10 + 4 + 12


def test_bad_stimulus_fails():
    for bad in (["100 read 1"], ["100 fetch 1 0"], ["100 reset 2"], ["x read 1 0"]):
        try:
            parse_stimulus(bad)
        except ValueError:
            continue
        raise AssertionError(f"{bad} parsed")


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Directed case generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rpc_model as rpc  # noqa: E402
from rpc_model import OKAY, SLVERR, Descriptor, pool_set  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
OUTPUT = ROOT / "tests" / "cases" / "directed.hex"
SEED = 1062

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_DESCRIPTOR = 0x03
OP_RESULT = 0x04
OP_IDLE = 0x05

TABLE_IDLE = 40
FINAL_IDLE = 60
MAX_FRAMES_PER_PORT = 8
RECORD_LIMIT = 400

ALL_POOLS = rpc.POOL_MASK
MIRROR_SOURCE = 0x5254_0012_3456


# pick addresses for a set or a bin
def unicast_mac(rng, set_index=None):
    mac = ((rng.getrandbits(8) & 0xFE) << 40) | (rng.getrandbits(32) << 8)
    if set_index is None:
        return mac | rng.getrandbits(8)
    return mac | (set_index ^ rpc.filter_set(mac))


def group_mac(rng, bin_index):
    mac = ((rng.getrandbits(8) | 1) << 40) | (rng.getrandbits(30) << 10)
    mac |= bin_index ^ rpc.mc_bin(mac)
    assert rpc.frame_kind(mac) == rpc.MULTICAST and rpc.mc_bin(mac) == bin_index
    return mac


class CaseFile:
    def __init__(self, report):
        self.model = rpc.Classifier()
        self.records = []
        self.report = report
        self.tables_written = False
        self.frames = [0] * rpc.PORTS
        self.section_start = 0

    def section(self, name):
        count = len(self.records) - self.section_start
        if self.section_start or count:
            self.report(f"  {count} records")
        self.report(f"section {name}")
        self.section_start = len(self.records)

    def _record(self, op, value):
        self.records.append((op << 248) | value)

    def idle(self, cycles):
        self._record(OP_IDLE, cycles)
        self.frames = [0] * rpc.PORTS
        self.tables_written = False

    # Wait for queued frames before a table changes, so that every result
    # is formed from the tables that the model saw.
    def _drain(self):
        if any(self.frames):
            self.idle(max(TABLE_IDLE, 3 * max(self.frames) + 16))

    # access registers over AXI
    def write(self, address, data, expect=OKAY):
        self._drain()
        response = self.model.write(address, data)
        assert response == expect, f"write {address:#07x}: response {response}, wanted {expect}"
        self._record(OP_WRITE, (response << 160) | (address << 128) | data)
        self.tables_written = True
        return response

    def read(self, address, expect=OKAY):
        data, response = self.model.read(address)
        assert response == expect, f"read {address:#07x}: response {response}, wanted {expect}"
        self._record(OP_READ, (response << 160) | (address << 128) | data)
        return data

    def write_entry(self, address, value):
        self.write(address, value & 0xFFFF_FFFF)
        self.write(address + 4, value >> 32)

    def write_flag(self, name, pools):
        address = rpc.flag_address(name)
        self.write(address, pools & 0xFFFF_FFFF)
        self.write(address + 4, pools >> 32)

    def add_unicast(self, port, mac, pool, way=0, valid=True, bypass=False):
        address = rpc.filter_address(port, way, rpc.filter_set(mac))
        self.write_entry(address, rpc.filter_entry(mac, pool, valid, bypass))

    def add_overflow(self, port, index, mac, pool):
        self.write_entry(rpc.overflow_address(port, index), rpc.filter_entry(mac, pool))

    def add_vlan(self, port, index, vid, pools, valid=True):
        self.write_entry(rpc.vlan_pools_address(port, index), pools)
        self.write(rpc.vlan_id_address(port, index), (int(valid) << 31) | vid)

    # write only the match fields that the kind reads
    def add_mirror(self, rule, kind, destination, pool=0, vid=0, mac=0, enable=True):
        if kind != rpc.MIRROR_SMAC:
            self.write(rpc.mirror_address(rule, "match"), rpc.mirror_match(pool, vid))
        if kind != rpc.MIRROR_POOL and kind != rpc.MIRROR_VLAN:
            self.write(rpc.mirror_address(rule, "mac_lo"), mac & 0xFFFF_FFFF)
            self.write(rpc.mirror_address(rule, "mac_hi"), mac >> 32)
        self.write(rpc.mirror_address(rule, "ctrl"), rpc.mirror_ctrl(destination, kind, enable))

    def clear_mirrors(self, rules):
        for rule in rules:
            self.write(rpc.mirror_address(rule, "ctrl"), 0)

    # send a descriptor and expect its result
    def frame(self, port, expect=None, **fields):
        if self.tables_written:
            self.idle(TABLE_IDLE)
        descriptor = Descriptor(**fields).pack()
        result = self.model.classify(port, descriptor)
        if expect is not None:
            pools, primary = expect
            assert result == rpc.Result(pools, primary), f"port {port} {fields}: {result}"
        self._record(OP_DESCRIPTOR, (port << 240) | descriptor)
        self._record(OP_RESULT, (port << 240) | (result.primary << 64) | result.pools)
        self.frames[port] += 1
        assert self.frames[port] <= MAX_FRAMES_PER_PORT
        return result

    def finish(self):
        self.section("end")
        self._drain()
        self.idle(FINAL_IDLE)
        self._record(OP_END, 0)
        self.report(f"{len(self.records)} records")
        return [f"{record:064x}" for record in self.records]


def build_records(report=lambda line: None):
    rng = random.Random(SEED)
    cases = CaseFile(report)
    unicast = {port: [] for port in range(rpc.PORTS)}

    # status after the power-up reset
    cases.section("status and capability")
    cases.read(rpc.STATUS_ADDRESS)
    cases.write(rpc.STATUS_ADDRESS, 1)
    cases.read(rpc.STATUS_ADDRESS)
    cases.read(rpc.CAPABILITY_ADDRESS)
    cases.write(rpc.CAPABILITY_ADDRESS, 0, expect=SLVERR)
    cases.write_flag("untagged_accept", ALL_POOLS)

    # one hit in every way SRAM and in the overflow bucket of each port
    cases.section("unicast ways and overflow")
    for port in range(rpc.PORTS):
        for way in range(4):
            mac = unicast_mac(rng)
            pool = 16 * port + 3 * way + 1
            cases.add_unicast(port, mac, pool, way)
            unicast[port].append((mac, pool))
        mac = unicast_mac(rng)
        pool = 16 * port + 13
        cases.add_overflow(port, 5 * port, mac, pool)
        unicast[port].append((mac, pool))
    for port in range(rpc.PORTS):
        for mac, pool in unicast[port]:
            cases.frame(port, (pool_set(pool), pool), dmac=mac)
        if port in (0, 3):
            cases.frame(port, (0, 0), dmac=unicast_mac(rng))

    # promiscuous pools beside a hit
    cases.section("unicast promiscuous")
    cases.write_flag("uc_promisc", pool_set(3, 60))
    mac, pool = unicast[0][2]
    cases.frame(0, (pool_set(3, pool, 60), pool), dmac=mac)
    cases.frame(0, (pool_set(3, 60), 3), dmac=unicast_mac(rng))
    cases.write_flag("uc_promisc", 0)

    # several entries on one address
    cases.section("hit priority")
    shared_set = 0xA7
    first = unicast_mac(rng, shared_set)
    second = unicast_mac(rng, shared_set)
    overflow_only = unicast_mac(rng, 0xB3)
    way_and_overflow = unicast_mac(rng, 0xC1)
    invalid = unicast_mac(rng, 0xD9)
    cases.add_unicast(1, first, 20, way=0)
    cases.add_unicast(1, first, 22, way=2)
    cases.add_overflow(1, 3, first, 23)
    cases.add_unicast(1, second, 21, way=1)
    cases.add_unicast(1, second, 24, way=3)
    cases.add_overflow(1, 6, overflow_only, 36)
    cases.add_overflow(1, 2, overflow_only, 32)
    cases.add_overflow(1, 0, way_and_overflow, 40)
    cases.add_unicast(1, way_and_overflow, 43, way=3)
    cases.add_unicast(1, invalid, 50, way=1, valid=False)
    cases.frame(1, (pool_set(20), 20), dmac=first)
    cases.frame(1, (pool_set(21), 21), dmac=second)
    cases.frame(1, (pool_set(32), 32), dmac=overflow_only)
    cases.frame(1, (pool_set(43), 43), dmac=way_and_overflow)
    cases.frame(1, (0, 0), dmac=invalid)
    unicast[1] += [(first, 20), (second, 21), (overflow_only, 32)]

    # primary pool where the unicast pool is removed or joined by a mirror
    cases.section("primary pool")
    owner = unicast_mac(rng)
    cases.add_unicast(2, owner, 5, way=0)
    cases.write_flag("uc_promisc", pool_set(9))
    cases.write_flag("vlan_promisc", pool_set(9))
    cases.add_vlan(2, 0, 100, pool_set(7))
    cases.frame(2, (pool_set(9), 9), dmac=owner, tagged=True, vid=100)
    cases.frame(2, (pool_set(9), 9), dmac=owner, loopback=True, src_pool=5)
    cases.frame(2, (pool_set(5, 9), 5), dmac=owner, src_pool=5)
    cases.add_mirror(0, rpc.MIRROR_POOL, destination=2, pool=5)
    cases.add_mirror(1, rpc.MIRROR_SMAC, destination=1, mac=MIRROR_SOURCE)
    cases.frame(2, (pool_set(2, 5, 9), 5), dmac=owner)
    cases.frame(2, (pool_set(1, 9), 1), dmac=owner, smac=MIRROR_SOURCE, loopback=True, src_pool=5)
    cases.clear_mirrors([0, 1])
    cases.write_flag("uc_promisc", 0)
    cases.write_flag("vlan_promisc", 0)
    unicast[2].append((owner, 5))

    # one bin in each bitmap bank
    cases.section("multicast")
    groups = []
    for bank in range(4):
        bin_index = 256 * bank + rng.randrange(256)
        mac = group_mac(rng, bin_index)
        row = pool_set(bank, 10 + bank, 30 + bank, 50 + bank)
        cases.write_entry(rpc.mc_bin_address(bin_index), row)
        groups.append((mac, row))
    cases.add_unicast(3, groups[0][0], 45, way=0)
    for bank, (mac, row) in enumerate(groups):
        cases.frame((3 + bank) % 4, (row, bank), dmac=mac)
    unknown_group = group_mac(rng, 0x155)
    cases.frame(1, (0, 0), dmac=unknown_group)
    cases.write_flag("mc_promisc", pool_set(62))
    cases.frame(2, (groups[2][1] | pool_set(62), 2), dmac=groups[2][0])
    cases.frame(1, (pool_set(62), 62), dmac=unknown_group)
    mac, row = groups[1]
    cases.frame(0, ((row | pool_set(62)) & ~pool_set(11), 1), dmac=mac, loopback=True, src_pool=11)

    # broadcast ignores the unicast and multicast flags
    cases.section("broadcast")
    broadcast = rpc.MAC_MASK
    cases.write_flag("uc_promisc", pool_set(59))
    cases.write_entry(rpc.mc_bin_address(rpc.mc_bin(broadcast)), pool_set(58))
    cases.frame(0, (0, 0), dmac=broadcast)
    cases.write_flag("bc_accept", pool_set(4, 63))
    for port in range(rpc.PORTS):
        cases.frame(port, (pool_set(4, 63), 4), dmac=broadcast, smac=unicast_mac(rng))
    cases.write_flag("uc_promisc", 0)

    # VLAN mask, promiscuous and untagged flags, bypass
    cases.section("vlan")
    (way0_mac, way0_pool), (way1_mac, way1_pool), (way2_mac, way2_pool) = unicast[0][:3]
    cases.add_vlan(0, 0, 100, pool_set(way0_pool, 11))
    cases.add_vlan(0, 1, 200, pool_set(way1_pool))
    cases.add_vlan(0, 2, 100, pool_set(way2_pool))
    cases.add_vlan(0, 5, 300, pool_set(way0_pool), valid=False)
    cases.add_vlan(1, 63, 4095, pool_set(21))
    cases.add_vlan(2, 17, 0x7FF, pool_set(5))
    cases.add_vlan(3, 0, 300, pool_set(10, 30, 45))
    cases.frame(0, (pool_set(way0_pool), way0_pool), dmac=way0_mac, tagged=True, vid=100)
    cases.frame(0, (0, 0), dmac=way2_mac, tagged=True, vid=100)
    cases.frame(0, (0, 0), dmac=way0_mac, tagged=True, vid=300)
    cases.frame(1, (pool_set(21), 21), dmac=unicast[1][-2][0], tagged=True, vid=4095)
    cases.frame(2, (pool_set(5), 5), dmac=owner, tagged=True, vid=0x7FF)
    cases.frame(3, (pool_set(10, 30), 10), dmac=groups[0][0], tagged=True, vid=300)
    cases.frame(3, (pool_set(0, 10, 30, 50, 62), 0), dmac=groups[0][0], vid=300)

    bypass_mac = unicast_mac(rng)
    cases.add_unicast(0, bypass_mac, 12, way=1, bypass=True)
    cases.write_flag("vlan_promisc", pool_set(way2_pool))
    cases.write_flag("untagged_accept", pool_set(way0_pool))
    cases.frame(0, (pool_set(way2_pool), way2_pool), dmac=way2_mac, tagged=True, vid=999)
    cases.frame(0, (pool_set(way0_pool), way0_pool), dmac=way0_mac)
    cases.frame(0, (0, 0), dmac=way1_mac)
    cases.frame(0, (pool_set(12), 12), dmac=bypass_mac, tagged=True, vid=999)
    cases.frame(0, (pool_set(12), 12), dmac=bypass_mac)
    cases.write_flag("vlan_promisc", 0)
    cases.write_flag("untagged_accept", ALL_POOLS)
    unicast[0].append((bypass_mac, 12))

    # the four mirror kinds
    cases.section("mirror rules")
    port1_mac, port1_pool = unicast[1][-2]
    cases.add_mirror(0, rpc.MIRROR_POOL, destination=40, pool=way1_pool)
    cases.add_mirror(1, rpc.MIRROR_VLAN, destination=41, vid=200)
    cases.add_mirror(2, rpc.MIRROR_SMAC, destination=42, mac=MIRROR_SOURCE)
    cases.add_mirror(3, 3, destination=43, pool=port1_pool, vid=200, mac=MIRROR_SOURCE)
    cases.frame(0, (pool_set(way1_pool, 40), way1_pool), dmac=way1_mac)
    cases.frame(0, (pool_set(way1_pool, 40, 41), way1_pool), dmac=way1_mac, tagged=True, vid=200)
    cases.frame(0, (pool_set(way1_pool, 40), way1_pool), dmac=way1_mac, vid=200)
    cases.frame(1, (pool_set(port1_pool, 42), port1_pool), dmac=port1_mac, smac=MIRROR_SOURCE)
    cases.frame(1, (pool_set(port1_pool), port1_pool), dmac=port1_mac, smac=MIRROR_SOURCE ^ 1)
    cases.frame(2, (pool_set(42), 42), dmac=unicast_mac(rng), smac=MIRROR_SOURCE)
    cases.frame(3, (pool_set(41), 41), dmac=unicast_mac(rng), tagged=True, vid=200)

    cases.add_mirror(2, rpc.MIRROR_SMAC, destination=11, mac=MIRROR_SOURCE)
    cases.add_mirror(3, rpc.MIRROR_POOL, destination=43, pool=port1_pool, enable=False)
    mac, row = groups[1]
    cases.frame(2, ((row | pool_set(62)), 1), dmac=mac, smac=MIRROR_SOURCE, loopback=True, src_pool=11)
    cases.frame(1, (pool_set(port1_pool), port1_pool), dmac=port1_mac)
    cases.frame(0, (0, 0), dmac=way1_mac, loopback=True, src_pool=way1_pool)
    cases.clear_mirrors([0, 1, 2])

    # staging register and error responses
    cases.section("staging and registers")
    staged_a = unicast_mac(rng, 5)
    staged_b = unicast_mac(rng, 9)
    entry_a = rpc.filter_entry(staged_a, 25)
    entry_b = rpc.filter_entry(staged_b, 29)
    address_a = rpc.filter_address(0, 0, 5)
    address_b = rpc.filter_address(0, 0, 9)
    cases.write(address_a, entry_a & 0xFFFF_FFFF)
    cases.write(address_b, entry_b & 0xFFFF_FFFF)
    cases.write(address_a + 4, entry_a >> 32, expect=SLVERR)
    cases.read(address_a + 4)
    cases.frame(0, (0, 0), dmac=staged_a)
    cases.write(address_b + 4, entry_b >> 32)
    cases.write(address_b + 4, entry_b >> 32, expect=SLVERR)
    cases.frame(0, (pool_set(29), 29), dmac=staged_b)

    cases.write(rpc.vlan_pools_address(3, 9) + 4, 1, expect=SLVERR)
    cases.write(rpc.overflow_address(0, 4), 0x1234_5678)
    cases.write(rpc.filter_address(0, 0, 4) + 4, 0x0040_0000, expect=SLVERR)
    cases.write(rpc.filter_address(1, 0, 5), 0x1234_5678)
    cases.write(rpc.filter_address(2, 0, 5) + 4, 0x0040_0000, expect=SLVERR)

    bin_address = rpc.mc_bin_address(1000)
    cases.write(bin_address, 0x8000_0001)
    cases.write(rpc.flag_address("bc_accept"), pool_set(4))
    cases.read(rpc.CAPABILITY_ADDRESS)
    cases.read(bin_address)
    cases.write(bin_address + 4, 0x4000_0000)
    cases.read(bin_address)
    cases.read(bin_address + 4)

    top_byte = rpc.filter_address(3, 2, 0x3C)
    cases.write(top_byte, 0xFFFF_FFFF)
    cases.write(top_byte + 4, 0xFF80_0000)
    cases.read(top_byte + 4)
    cases.write(rpc.vlan_id_address(3, 40), 0xFFFF_F064)
    cases.read(rpc.vlan_id_address(3, 40))
    cases.write(rpc.mirror_address(1, "ctrl"), 0x7FFF_FFFF)
    cases.read(rpc.mirror_address(1, "ctrl"))
    cases.write(rpc.mirror_address(1, "ctrl"), 0)
    cases.read(rpc.flag_address("mc_promisc") + 4)
    cases.read(rpc.STATUS_ADDRESS)

    cases.read(rpc.port_address(0, 0x2500), expect=SLVERR)
    cases.write(rpc.overflow_address(1, rpc.OVERFLOW_DEPTH), 1, expect=SLVERR)
    cases.read(rpc.overflow_address(1, rpc.OVERFLOW_DEPTH) + 4, expect=SLVERR)
    cases.read(rpc.shared_address(0x2208), expect=SLVERR)
    cases.write(0x14000, 1, expect=SLVERR)
    cases.read(0x1FFFC, expect=SLVERR)

    # mixed traffic over the tables built so far
    cases.section("mixed traffic")
    cases.write_flag("uc_promisc", pool_set(60))
    cases.add_mirror(1, rpc.MIRROR_VLAN, destination=41, vid=200)
    for step in range(12):
        port = step % rpc.PORTS
        choice = rng.randrange(6)
        if choice < 3:
            dmac = rng.choice(unicast[port])[0]
        elif choice == 3:
            dmac = rng.choice(groups)[0]
        elif choice == 4:
            dmac = rpc.MAC_MASK
        else:
            dmac = unicast_mac(rng)
        cases.frame(
            port,
            dmac=dmac,
            smac=rng.choice([MIRROR_SOURCE, unicast_mac(rng)]),
            tagged=rng.random() < 0.5,
            vid=rng.choice([100, 200, 300, 999, 4095]),
            loopback=rng.random() < 0.25,
            src_pool=rng.randrange(64),
            pcp=rng.randrange(16),
            status=rng.getrandbits(8),
        )

    return cases.finish()


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases from the reference model.")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    lines = build_records(print)
    if len(lines) >= RECORD_LIMIT:
        sys.exit(f"{len(lines)} records, limit {RECORD_LIMIT}")
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()

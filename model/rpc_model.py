# Receive pool classifier reference model

import re
from dataclasses import dataclass
from pathlib import Path

OKAY = 0
SLVERR = 2

PORTS = 4
POOLS = 64
FILTER_ENTRIES = 1024
VLAN_ENTRIES = 64
MC_BINS = 1024
MIRROR_RULES = 4


# take the overflow depth from the RTL package, where it is set once
def package_overflow_depth():
    package = Path(__file__).resolve().parents[1] / "rtl" / "rpc_pkg.sv"
    match = re.search(r"localparam\s+int\s+OVERFLOW_DEPTH\s*=\s*(\d+)\s*;", package.read_text())
    if match is None:
        raise RuntimeError(f"no OVERFLOW_DEPTH in {package}")
    return int(match.group(1))


OVERFLOW_DEPTH = package_overflow_depth()
OVERFLOW_DEPTH_RANGE = (8, 32)

UNICAST = 0
MULTICAST = 1
BROADCAST = 2

MIRROR_POOL = 0
MIRROR_VLAN = 1
MIRROR_SMAC = 2

WORD_MASK = 0xFFFF_FFFF
POOL_MASK = (1 << POOLS) - 1
MAC_MASK = (1 << 48) - 1
ENTRY_MASK = (1 << 56) - 1
ENTRY_BYPASS = 1 << 55
ENTRY_VALID = 1 << 54

PORT_WINDOW = 0x4000
SHARED_BASE = 0x10000
SHARED_END = 0x14000

# per-port offsets
FILTER_OFFSET = 0x0000
OVERFLOW_OFFSET = 0x2000
VLAN_POOLS_OFFSET = 0x2200
VLAN_ID_OFFSET = 0x2400

# shared offsets
MC_BIN_OFFSET = 0x0000
FLAG_OFFSETS = {
    0x2000: "uc_promisc",
    0x2008: "mc_promisc",
    0x2010: "bc_accept",
    0x2018: "untagged_accept",
    0x2020: "vlan_promisc",
}
MIRROR_OFFSET = 0x2100
MIRROR_FIELDS = ("ctrl", "match", "mac_lo", "mac_hi")
MIRROR_MASKS = {
    "ctrl": 0x8000_3F03,
    "match": 0x003F_0FFF,
    "mac_lo": 0xFFFF_FFFF,
    "mac_hi": 0x0000_FFFF,
}
STATUS_OFFSET = 0x2200
CAPABILITY_OFFSET = 0x2204
VLAN_ID_MASK = 0x8000_0FFF


# hash the destination MAC
def filter_set(mac):
    index = 0
    for octet in range(6):
        index ^= (mac >> (8 * octet)) & 0xFF
    return index


def mc_bin(mac):
    index = mac >> 40
    for slice_number in range(4):
        index ^= (mac >> (10 * slice_number)) & 0x3FF
    return index


def frame_kind(mac):
    if mac == MAC_MASK:
        return BROADCAST
    if (mac >> 40) & 1:
        return MULTICAST
    return UNICAST


def lowest_pool(pools):
    if pools == 0:
        return 0
    return (pools & -pools).bit_length() - 1


def filter_entry(mac, pool, valid=True, bypass=False):
    entry = (mac & MAC_MASK) | ((pool & 0x3F) << 48)
    if valid:
        entry |= ENTRY_VALID
    if bypass:
        entry |= ENTRY_BYPASS
    return entry


def pool_set(*pools):
    vector = 0
    for pool in pools:
        vector |= 1 << pool
    return vector


@dataclass
class Descriptor:
    dmac: int = 0
    smac: int = 0
    vid: int = 0
    tagged: bool = False
    loopback: bool = False
    src_pool: int = 0
    pcp: int = 0
    status: int = 0

    def pack(self):
        value = (self.dmac & MAC_MASK) << 80
        value |= (self.smac & MAC_MASK) << 32
        value |= (self.pcp & 0xF) << 28
        value |= (self.vid & 0xFFF) << 16
        value |= (self.status & 0xFF) << 8
        value |= (self.src_pool & 0x3F) << 2
        value |= int(self.loopback) << 1
        value |= int(self.tagged)
        return value

    @classmethod
    def unpack(cls, value):
        return cls(
            dmac=(value >> 80) & MAC_MASK,
            smac=(value >> 32) & MAC_MASK,
            pcp=(value >> 28) & 0xF,
            vid=(value >> 16) & 0xFFF,
            status=(value >> 8) & 0xFF,
            src_pool=(value >> 2) & 0x3F,
            loopback=bool((value >> 1) & 1),
            tagged=bool(value & 1),
        )


@dataclass
class Lookup:
    kind: int
    hit: bool
    pool: int
    bypass: bool
    tagged: bool
    vid: int
    vlan_pools: int
    loopback: bool
    src_pool: int
    smac: int
    dmac: int


@dataclass
class Result:
    pools: int
    primary: int


@dataclass
class Target:
    kind: str
    port: int = None
    index: int = 0
    upper: bool = False
    name: str = ""


class PortTables:
    def __init__(self, depth):
        self.filter = [0] * FILTER_ENTRIES
        self.overflow = [0] * depth
        self.vlan_pools = [0] * VLAN_ENTRIES
        self.vlan_ids = [0] * VLAN_ENTRIES


class Classifier:
    def __init__(self, overflow_depth=OVERFLOW_DEPTH):
        low, high = OVERFLOW_DEPTH_RANGE
        if not low <= overflow_depth <= high:
            raise ValueError(f"overflow depth {overflow_depth} outside {low} to {high}")
        self.depth = overflow_depth

        # core in reset or clearing
        self.busy = False
        self.core_reset()

    # reset the core and clear its tables
    def core_reset(self):
        self.ports = [PortTables(self.depth) for _ in range(PORTS)]
        self.mc_bins = [0] * MC_BINS
        self.flags = {name: 0 for name in FLAG_OFFSETS.values()}
        self.mirrors = [{field: 0 for field in MIRROR_FIELDS} for _ in range(MIRROR_RULES)]
        self.staging = None
        self.tables_lost = True

    # An AXI reset alone changes no table, register, STATUS bit or staged word.
    def axi_reset(self):
        pass

    # decode a byte address
    def decode(self, address):
        address &= 0x1FFFC
        if address < SHARED_BASE:
            port = address // PORT_WINDOW
            return self._decode_port(port, address % PORT_WINDOW)
        if address < SHARED_END:
            return self._decode_shared(address - SHARED_BASE)
        return None

    def _decode_port(self, port, offset):
        upper = bool(offset & 4)
        if offset < OVERFLOW_OFFSET:
            return Target("filter", port, (offset - FILTER_OFFSET) // 8, upper)
        if offset < OVERFLOW_OFFSET + 8 * self.depth:
            return Target("overflow", port, (offset - OVERFLOW_OFFSET) // 8, upper)
        if VLAN_POOLS_OFFSET <= offset < VLAN_POOLS_OFFSET + 8 * VLAN_ENTRIES:
            return Target("vlan_pools", port, (offset - VLAN_POOLS_OFFSET) // 8, upper)
        if VLAN_ID_OFFSET <= offset < VLAN_ID_OFFSET + 4 * VLAN_ENTRIES:
            return Target("vlan_id", port, (offset - VLAN_ID_OFFSET) // 4)
        return None

    def _decode_shared(self, offset):
        upper = bool(offset & 4)
        if offset < 8 * MC_BINS:
            return Target("mc_bin", None, offset // 8, upper)
        if (offset & ~4) in FLAG_OFFSETS:
            return Target("flag", None, 0, upper, FLAG_OFFSETS[offset & ~4])
        if MIRROR_OFFSET <= offset < MIRROR_OFFSET + 16 * MIRROR_RULES:
            rule = (offset - MIRROR_OFFSET) // 16
            field = MIRROR_FIELDS[(offset % 16) // 4]
            return Target("mirror", None, rule, False, field)
        if offset == STATUS_OFFSET:
            return Target("status")
        if offset == CAPABILITY_OFFSET:
            return Target("capability")
        return None

    # find a staged table
    def _table(self, target):
        if target.kind == "mc_bin":
            return self.mc_bins
        tables = self.ports[target.port]
        return {"filter": tables.filter, "overflow": tables.overflow, "vlan_pools": tables.vlan_pools}[target.kind]

    def _entry_mask(self, target):
        if target.kind in ("filter", "overflow"):
            return ENTRY_MASK
        return POOL_MASK

    # write over AXI
    def write(self, address, data, strobe=0xF):
        target = self.decode(address)
        if self.busy or target is None or strobe != 0xF:
            return SLVERR
        data &= WORD_MASK

        if target.kind in ("filter", "overflow", "vlan_pools", "mc_bin"):
            key = (target.kind, target.port, target.index)
            if not target.upper:
                self.staging = (key, data)
                return OKAY
            if self.staging is None or self.staging[0] != key:
                return SLVERR
            value = (data << 32) | self.staging[1]
            self._table(target)[target.index] = value & self._entry_mask(target)
            self.staging = None
            return OKAY

        if target.kind == "capability":
            return SLVERR
        if target.kind == "vlan_id":
            self.ports[target.port].vlan_ids[target.index] = data & VLAN_ID_MASK
        elif target.kind == "flag":
            shift = 32 if target.upper else 0
            value = self.flags[target.name] & ~(WORD_MASK << shift)
            self.flags[target.name] = value | (data << shift)
        elif target.kind == "mirror":
            self.mirrors[target.index][target.name] = data & MIRROR_MASKS[target.name]
        elif target.kind == "status" and data & 1:
            self.tables_lost = False
        return OKAY

    # read over AXI
    def read(self, address):
        target = self.decode(address)
        if self.busy or target is None:
            return 0, SLVERR

        if target.kind in ("filter", "overflow", "vlan_pools", "mc_bin"):
            entry = self._table(target)[target.index]
            shift = 32 if target.upper else 0
            return (entry >> shift) & WORD_MASK, OKAY
        if target.kind == "vlan_id":
            return self.ports[target.port].vlan_ids[target.index], OKAY
        if target.kind == "flag":
            shift = 32 if target.upper else 0
            return (self.flags[target.name] >> shift) & WORD_MASK, OKAY
        if target.kind == "mirror":
            return self.mirrors[target.index][target.name], OKAY
        if target.kind == "status":
            return int(self.tables_lost), OKAY
        return self.depth & 0x3F, OKAY

    # look up in a partition
    def lookup(self, port, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.unpack(descriptor)
        tables = self.ports[port]
        kind = frame_kind(descriptor.dmac)

        hit_entry = None
        if kind == UNICAST:
            ways = [tables.filter[way * 256 + filter_set(descriptor.dmac)] for way in range(4)]
            for entry in ways + tables.overflow:
                if entry & ENTRY_VALID and entry & MAC_MASK == descriptor.dmac:
                    hit_entry = entry
                    break

        vlan_pools = 0
        if descriptor.tagged:
            for index, vlan_id in enumerate(tables.vlan_ids):
                if vlan_id >> 31 and vlan_id & 0xFFF == descriptor.vid:
                    vlan_pools = tables.vlan_pools[index]
                    break

        hit = hit_entry is not None
        if not hit:
            hit_entry = 0
        return Lookup(
            kind=kind,
            hit=hit,
            pool=(hit_entry >> 48) & 0x3F,
            bypass=bool(hit_entry & ENTRY_BYPASS),
            tagged=descriptor.tagged,
            vid=descriptor.vid,
            vlan_pools=vlan_pools,
            loopback=descriptor.loopback,
            src_pool=descriptor.src_pool,
            smac=descriptor.smac,
            dmac=descriptor.dmac,
        )

    # apply the shared policy
    def policy(self, lookup):
        flags = self.flags

        if lookup.kind == UNICAST:
            address_pools = flags["uc_promisc"]
            if lookup.hit:
                address_pools |= 1 << lookup.pool
        elif lookup.kind == MULTICAST:
            address_pools = self.mc_bins[mc_bin(lookup.dmac)] | flags["mc_promisc"]
        else:
            address_pools = flags["bc_accept"]

        if lookup.tagged:
            mask = lookup.vlan_pools | flags["vlan_promisc"]
        else:
            mask = flags["untagged_accept"]
        if lookup.hit and lookup.bypass:
            mask |= 1 << lookup.pool

        pools = address_pools & mask
        if lookup.loopback:
            pools &= ~(1 << lookup.src_pool)

        mirrored = pools
        for rule in self.mirrors:
            if rule["ctrl"] >> 31 and self._mirror_matches(rule, pools, lookup):
                mirrored |= 1 << ((rule["ctrl"] >> 8) & 0x3F)

        if lookup.hit and (mirrored >> lookup.pool) & 1:
            primary = lookup.pool
        else:
            primary = lowest_pool(mirrored)
        return Result(mirrored, primary)

    @staticmethod
    def _mirror_matches(rule, pools, lookup):
        kind = rule["ctrl"] & 3
        if kind == MIRROR_POOL:
            return bool((pools >> ((rule["match"] >> 16) & 0x3F)) & 1)
        if kind == MIRROR_VLAN:
            return lookup.tagged and lookup.vid == rule["match"] & 0xFFF
        if kind == MIRROR_SMAC:
            return lookup.smac == (rule["mac_hi"] << 32) | rule["mac_lo"]
        return False

    def classify(self, port, descriptor):
        return self.policy(self.lookup(port, descriptor))


# build register addresses
def port_address(port, offset):
    return port * PORT_WINDOW + offset


def shared_address(offset):
    return SHARED_BASE + offset


def filter_address(port, way, set_index):
    return port_address(port, FILTER_OFFSET + 8 * (way * 256 + set_index))


def overflow_address(port, index):
    return port_address(port, OVERFLOW_OFFSET + 8 * index)


def vlan_pools_address(port, index):
    return port_address(port, VLAN_POOLS_OFFSET + 8 * index)


def vlan_id_address(port, index):
    return port_address(port, VLAN_ID_OFFSET + 4 * index)


def mc_bin_address(bin_index):
    return shared_address(MC_BIN_OFFSET + 8 * bin_index)


def flag_address(name):
    offsets = {value: key for key, value in FLAG_OFFSETS.items()}
    return shared_address(offsets[name])


def mirror_address(rule, field):
    return shared_address(MIRROR_OFFSET + 16 * rule + 4 * MIRROR_FIELDS.index(field))


def mirror_ctrl(pool, kind, enable=True):
    return (int(enable) << 31) | ((pool & 0x3F) << 8) | (kind & 3)


def mirror_match(pool=0, vid=0):
    return ((pool & 0x3F) << 16) | (vid & 0xFFF)


STATUS_ADDRESS = SHARED_BASE + STATUS_OFFSET
CAPABILITY_ADDRESS = SHARED_BASE + CAPABILITY_OFFSET

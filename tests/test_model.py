# Reference model tests

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import rpc_model as rpc  # noqa: E402
from rpc_model import OKAY, SLVERR, Descriptor, pool_set  # noqa: E402

ALL_POOLS = rpc.POOL_MASK
MAC_A = 0x0011_2233_4455
MAC_B = 0x001B_213A_4C5D
MAC_C = 0x0200_0000_0007
GROUP = 0x0100_5E00_0001
BROADCAST = 0xFFFF_FFFF_FFFF
SOURCE = 0x0A0B_0C0D_0E0F


# helpers
def write_entry(model, address, value):
    assert model.write(address, value & 0xFFFF_FFFF) == OKAY
    assert model.write(address + 4, value >> 32) == OKAY


def write_flag(model, name, pools):
    address = rpc.flag_address(name)
    assert model.write(address, pools & 0xFFFF_FFFF) == OKAY
    assert model.write(address + 4, pools >> 32) == OKAY


def add_unicast(model, port, mac, pool, way=0, bypass=False):
    address = rpc.filter_address(port, way, rpc.filter_set(mac))
    write_entry(model, address, rpc.filter_entry(mac, pool, bypass=bypass))


def add_vlan(model, port, index, vid, pools, valid=True):
    write_entry(model, rpc.vlan_pools_address(port, index), pools)
    assert model.write(rpc.vlan_id_address(port, index), (int(valid) << 31) | vid) == OKAY


def add_mirror(model, rule, kind, destination, pool=0, vid=0, mac=0, enable=True):
    assert model.write(rpc.mirror_address(rule, "match"), rpc.mirror_match(pool, vid)) == OKAY
    assert model.write(rpc.mirror_address(rule, "mac_lo"), mac & 0xFFFF_FFFF) == OKAY
    assert model.write(rpc.mirror_address(rule, "mac_hi"), mac >> 32) == OKAY
    ctrl = rpc.mirror_ctrl(destination, kind, enable)
    assert model.write(rpc.mirror_address(rule, "ctrl"), ctrl) == OKAY


def classify(model, port=0, **fields):
    return model.classify(port, Descriptor(**fields).pack())


@pytest.fixture
def model():
    classifier = rpc.Classifier()
    write_flag(classifier, "untagged_accept", ALL_POOLS)
    return classifier


# hashes, worked by hand from the formulas
@pytest.mark.parametrize(
    "mac, expected",
    [
        # 00^11^22^33^44^55
        (MAC_A, 0x11),
        # 00^1b^21^3a^4c^5d
        (MAC_B, 0x11),
        # 02^00^00^00^00^07
        (MAC_C, 0x05),
        # 01^00^5e^00^00^01
        (GROUP, 0x5E),
        # six octets of ff cancel
        (BROADCAST, 0x00),
    ],
)
def test_filter_set(mac, expected):
    assert rpc.filter_set(mac) == expected


@pytest.mark.parametrize(
    "mac, expected",
    [
        # 055 ^ 0d1 ^ 223 ^ 044 ^ 000
        (MAC_A, 0x2E3),
        # 001 ^ 000 ^ 1e0 ^ 001 ^ 001
        (GROUP, 0x1E1),
        # 001 ^ 000 ^ 000 ^ 0cc ^ 033
        (0x3333_0000_0001, 0x0FE),
        # four slices of 3ff cancel, leaving ff
        (BROADCAST, 0x0FF),
    ],
)
def test_multicast_bin(mac, expected):
    assert rpc.mc_bin(mac) == expected


def test_frame_kind_uses_first_octet_group_bit():
    assert rpc.frame_kind(MAC_A) == rpc.UNICAST
    assert rpc.frame_kind(GROUP) == rpc.MULTICAST
    assert rpc.frame_kind(BROADCAST) == rpc.BROADCAST
    # bit 0 of the last octet is not the group bit
    assert rpc.frame_kind(0x0000_0000_0001) == rpc.UNICAST


def test_descriptor_fields():
    descriptor = Descriptor(dmac=MAC_A, smac=SOURCE, vid=0xABC, tagged=True, loopback=True, src_pool=0x2D, pcp=5, status=0x77)
    value = descriptor.pack()
    assert value >> 80 == MAC_A
    assert (value >> 32) & rpc.MAC_MASK == SOURCE
    assert (value >> 16) & 0xFFF == 0xABC
    assert (value >> 2) & 0x3F == 0x2D
    assert value & 3 == 3
    assert Descriptor.unpack(value) == descriptor


# unicast filter
@pytest.mark.parametrize("way", range(4))
def test_unicast_hit_in_each_way(model, way):
    add_unicast(model, 2, MAC_A, 17, way)
    assert classify(model, 2, dmac=MAC_A) == rpc.Result(pool_set(17), 17)
    assert classify(model, 1, dmac=MAC_A) == rpc.Result(0, 0)


def test_unicast_hit_in_overflow(model):
    write_entry(model, rpc.overflow_address(3, 15), rpc.filter_entry(MAC_B, 44))
    assert classify(model, 3, dmac=MAC_B) == rpc.Result(pool_set(44), 44)


def test_lowest_way_wins(model):
    add_unicast(model, 0, MAC_A, 12, way=2)
    add_unicast(model, 0, MAC_A, 11, way=1)
    add_unicast(model, 0, MAC_A, 13, way=3)
    assert classify(model, dmac=MAC_A).primary == 11


def test_way_wins_over_overflow(model):
    write_entry(model, rpc.overflow_address(0, 0), rpc.filter_entry(MAC_A, 3))
    add_unicast(model, 0, MAC_A, 40, way=3)
    assert classify(model, dmac=MAC_A) == rpc.Result(pool_set(40), 40)


def test_lowest_overflow_entry_wins(model):
    write_entry(model, rpc.overflow_address(0, 7), rpc.filter_entry(MAC_A, 7))
    write_entry(model, rpc.overflow_address(0, 2), rpc.filter_entry(MAC_A, 2))
    assert classify(model, dmac=MAC_A).primary == 2


def test_invalid_entry_and_other_set_miss(model):
    address = rpc.filter_address(0, 0, rpc.filter_set(MAC_A))
    write_entry(model, address, rpc.filter_entry(MAC_A, 9, valid=False))
    assert classify(model, dmac=MAC_A) == rpc.Result(0, 0)
    # MAC_B shares the set but not the MAC
    add_unicast(model, 0, MAC_B, 9, way=1)
    assert classify(model, dmac=MAC_A) == rpc.Result(0, 0)


def test_miss_with_unicast_promiscuous(model):
    write_flag(model, "uc_promisc", pool_set(6, 50))
    assert classify(model, dmac=MAC_C) == rpc.Result(pool_set(6, 50), 6)
    add_unicast(model, 0, MAC_C, 33)
    assert classify(model, dmac=MAC_C) == rpc.Result(pool_set(6, 33, 50), 33)


def test_filter_not_read_for_group_frames(model):
    group_entry = rpc.filter_entry(GROUP, 21)
    write_entry(model, rpc.filter_address(0, 0, rpc.filter_set(GROUP)), group_entry)
    result = classify(model, dmac=GROUP)
    assert result == rpc.Result(0, 0)
    assert not model.lookup(0, Descriptor(dmac=GROUP).pack()).hit


# multicast and broadcast
def test_multicast_row_and_promiscuous(model):
    write_entry(model, rpc.mc_bin_address(rpc.mc_bin(GROUP)), pool_set(1, 17, 63))
    assert classify(model, 3, dmac=GROUP) == rpc.Result(pool_set(1, 17, 63), 1)
    write_flag(model, "mc_promisc", pool_set(0))
    assert classify(model, 0, dmac=GROUP) == rpc.Result(pool_set(0, 1, 17, 63), 0)


def test_broadcast_takes_only_broadcast_accept(model):
    write_flag(model, "uc_promisc", pool_set(3))
    write_flag(model, "mc_promisc", pool_set(4))
    write_entry(model, rpc.mc_bin_address(rpc.mc_bin(BROADCAST)), pool_set(5))
    assert classify(model, dmac=BROADCAST) == rpc.Result(0, 0)
    write_flag(model, "bc_accept", pool_set(8, 62))
    assert classify(model, dmac=BROADCAST) == rpc.Result(pool_set(8, 62), 8)


# VLAN mask
def test_tagged_vlan_hit_and_miss(model):
    add_unicast(model, 1, MAC_A, 20)
    add_vlan(model, 1, 4, 100, pool_set(20, 21))
    assert classify(model, 1, dmac=MAC_A, tagged=True, vid=100) == rpc.Result(pool_set(20), 20)
    assert classify(model, 1, dmac=MAC_A, tagged=True, vid=101) == rpc.Result(0, 0)
    write_flag(model, "vlan_promisc", pool_set(20))
    assert classify(model, 1, dmac=MAC_A, tagged=True, vid=101) == rpc.Result(pool_set(20), 20)


def test_lowest_valid_vlan_entry_wins(model):
    write_flag(model, "bc_accept", ALL_POOLS)
    add_vlan(model, 0, 1, 300, pool_set(31), valid=False)
    add_vlan(model, 0, 2, 300, pool_set(32))
    add_vlan(model, 0, 3, 300, pool_set(33))
    assert classify(model, dmac=BROADCAST, tagged=True, vid=300) == rpc.Result(pool_set(32), 32)


def test_untagged_accept(model):
    add_unicast(model, 0, MAC_A, 20)
    write_flag(model, "untagged_accept", pool_set(21))
    assert classify(model, dmac=MAC_A) == rpc.Result(0, 0)
    # VLAN bits of an untagged descriptor are not read
    add_vlan(model, 0, 0, 5, pool_set(20))
    assert classify(model, dmac=MAC_A, vid=5) == rpc.Result(0, 0)


def test_vlan_bypass(model):
    add_unicast(model, 0, MAC_A, 20, bypass=True)
    assert classify(model, dmac=MAC_A, tagged=True, vid=77) == rpc.Result(pool_set(20), 20)
    write_flag(model, "untagged_accept", 0)
    assert classify(model, dmac=MAC_A) == rpc.Result(pool_set(20), 20)
    lookup = model.lookup(0, Descriptor(dmac=MAC_A).pack())
    assert lookup.hit and lookup.bypass and lookup.pool == 20


# primary pool (R6)
def test_primary_when_vlan_mask_removes_unicast_pool(model):
    add_unicast(model, 0, MAC_A, 5)
    write_flag(model, "uc_promisc", pool_set(9))
    write_flag(model, "vlan_promisc", pool_set(9))
    add_vlan(model, 0, 0, 100, pool_set(7))
    assert classify(model, dmac=MAC_A, tagged=True, vid=100) == rpc.Result(pool_set(9), 9)


def test_primary_when_pruning_removes_unicast_pool(model):
    add_unicast(model, 0, MAC_A, 5)
    write_flag(model, "uc_promisc", pool_set(9, 40))
    result = classify(model, dmac=MAC_A, loopback=True, src_pool=5)
    assert result == rpc.Result(pool_set(9, 40), 9)


def test_primary_with_mirror_pool_added(model):
    add_unicast(model, 0, MAC_A, 20)
    add_mirror(model, 0, rpc.MIRROR_POOL, destination=2, pool=20)
    assert classify(model, dmac=MAC_A) == rpc.Result(pool_set(2, 20), 20)
    # unicast pool pruned: the mirror pool becomes the lowest
    add_mirror(model, 1, rpc.MIRROR_SMAC, destination=30, mac=SOURCE)
    result = classify(model, dmac=MAC_A, smac=SOURCE, loopback=True, src_pool=20)
    assert result == rpc.Result(pool_set(30), 30)


def test_source_pool_ignored_without_loopback(model):
    add_unicast(model, 0, MAC_A, 5)
    assert classify(model, dmac=MAC_A, src_pool=5) == rpc.Result(pool_set(5), 5)


# mirror rules
def test_mirror_on_pool(model):
    add_unicast(model, 0, MAC_A, 12)
    add_unicast(model, 0, MAC_B, 13, way=1)
    add_mirror(model, 2, rpc.MIRROR_POOL, destination=50, pool=12)
    assert classify(model, dmac=MAC_A) == rpc.Result(pool_set(12, 50), 12)
    assert classify(model, dmac=MAC_B) == rpc.Result(pool_set(13), 13)


def test_mirror_on_pool_sees_vector_after_pruning(model):
    write_entry(model, rpc.mc_bin_address(rpc.mc_bin(GROUP)), pool_set(12, 14))
    add_mirror(model, 0, rpc.MIRROR_POOL, destination=50, pool=12)
    assert classify(model, dmac=GROUP, loopback=True, src_pool=12) == rpc.Result(pool_set(14), 14)
    assert classify(model, dmac=GROUP, loopback=True, src_pool=14) == rpc.Result(pool_set(12, 50), 12)


def test_mirror_on_vlan(model):
    write_flag(model, "vlan_promisc", pool_set(1))
    write_flag(model, "bc_accept", pool_set(1))
    add_mirror(model, 3, rpc.MIRROR_VLAN, destination=45, vid=200)
    assert classify(model, dmac=BROADCAST, tagged=True, vid=200) == rpc.Result(pool_set(1, 45), 1)
    assert classify(model, dmac=BROADCAST, tagged=True, vid=201) == rpc.Result(pool_set(1), 1)
    # untagged frames carry no VLAN ID to match
    assert classify(model, dmac=BROADCAST, vid=200) == rpc.Result(pool_set(1), 1)


def test_mirror_on_source_mac_reaches_source_pool(model):
    write_flag(model, "bc_accept", pool_set(6, 7))
    add_mirror(model, 1, rpc.MIRROR_SMAC, destination=6, mac=SOURCE)
    result = classify(model, dmac=BROADCAST, smac=SOURCE, loopback=True, src_pool=6)
    assert result == rpc.Result(pool_set(6, 7), 6)
    assert classify(model, dmac=BROADCAST, smac=SOURCE + 1, loopback=True, src_pool=6) == rpc.Result(pool_set(7), 7)


def test_mirror_kind_three_and_disabled_rules_never_match(model):
    write_flag(model, "bc_accept", pool_set(1))
    add_mirror(model, 0, 3, destination=60, pool=1, vid=200, mac=SOURCE)
    add_mirror(model, 1, rpc.MIRROR_POOL, destination=61, pool=1, enable=False)
    add_mirror(model, 2, rpc.MIRROR_SMAC, destination=62, mac=SOURCE, enable=False)
    result = classify(model, dmac=BROADCAST, smac=SOURCE, tagged=True, vid=200)
    assert result == rpc.Result(0, 0)
    write_flag(model, "vlan_promisc", pool_set(1))
    assert classify(model, dmac=BROADCAST, smac=SOURCE, tagged=True, vid=200) == rpc.Result(pool_set(1), 1)


def test_mirror_of_empty_vector(model):
    add_mirror(model, 0, rpc.MIRROR_SMAC, destination=44, mac=SOURCE)
    assert classify(model, dmac=MAC_C, smac=SOURCE) == rpc.Result(pool_set(44), 44)


# staging
def test_upper_word_for_other_entry_is_refused(model):
    filter_5 = rpc.port_address(0, 8 * 5)
    filter_9 = rpc.port_address(0, 8 * 9)
    assert model.write(filter_5, 0xAAAA_AAAA) == OKAY
    assert model.write(filter_9, 0xBBBB_BBBB) == OKAY
    assert model.write(filter_5 + 4, 0x00CC_CCCC) == SLVERR
    assert model.read(filter_5) == (0, OKAY)
    assert model.read(filter_5 + 4) == (0, OKAY)

    # the staged word of entry 9 survives the refused write
    assert model.write(filter_9 + 4, 0x0045_DDDD) == OKAY
    assert model.read(filter_9) == (0xBBBB_BBBB, OKAY)
    assert model.read(filter_9 + 4) == (0x0045_DDDD, OKAY)
    assert model.write(filter_9 + 4, 0x0045_DDDD) == SLVERR


def test_upper_word_without_lower_word_is_refused(model):
    assert model.write(rpc.mc_bin_address(3) + 4, 1) == SLVERR
    assert model.read(rpc.mc_bin_address(3) + 4) == (0, OKAY)


@pytest.mark.parametrize(
    "lower, upper",
    [
        (rpc.filter_address(0, 0, 5), rpc.overflow_address(0, 5)),
        (rpc.filter_address(0, 0, 5), rpc.filter_address(1, 0, 5)),
        (rpc.vlan_pools_address(2, 5), rpc.vlan_pools_address(3, 5)),
        (rpc.mc_bin_address(5), rpc.vlan_pools_address(0, 5)),
    ],
    ids=["filter then overflow", "port 0 then port 1", "port 2 then port 3", "bitmap then vlan pools"],
)
def test_upper_word_for_other_table_or_port_is_refused(model, lower, upper):
    assert model.write(lower, 0x1234_5678) == OKAY
    assert model.write(upper + 4, 0x9ABC) == SLVERR
    assert model.read(upper) == (0, OKAY)


def test_staging_holds_across_other_accesses(model):
    entry = rpc.vlan_pools_address(1, 63)
    assert model.write(entry, 0x1111_1111) == OKAY
    assert model.write(rpc.flag_address("uc_promisc"), 0xFFFF) == OKAY
    assert model.write(rpc.vlan_id_address(1, 0), 0x8000_0001) == OKAY
    assert model.write(0x1FFF0, 1) == SLVERR
    assert model.read(entry) == (0, OKAY)
    assert model.write(entry + 4, 0x2222_2222) == OKAY
    assert model.read(entry) == (0x1111_1111, OKAY)
    assert model.read(entry + 4) == (0x2222_2222, OKAY)


def test_later_lower_word_replaces_staged_word(model):
    entry = rpc.mc_bin_address(700)
    assert model.write(entry, 0x1) == OKAY
    assert model.write(entry, 0x2) == OKAY
    assert model.write(entry + 4, 0x3) == OKAY
    assert model.mc_bins[700] == 0x3_0000_0002


def test_core_reset_empties_staging_and_axi_reset_does_not(model):
    entry = rpc.overflow_address(0, 1)
    assert model.write(entry, 0x5) == OKAY
    model.axi_reset()
    assert model.write(entry + 4, 0x6) == OKAY
    assert model.write(entry, 0x7) == OKAY
    model.core_reset()
    assert model.write(entry + 4, 0x8) == SLVERR
    assert model.read(entry) == (0, OKAY)


def test_filter_entry_drops_top_byte(model):
    entry = rpc.filter_address(3, 2, 200)
    write_entry(model, entry, 0xFFFF_FFFF_FFFF_FFFF)
    assert model.read(entry + 4) == (0x00FF_FFFF, OKAY)
    overflow = rpc.overflow_address(3, 0)
    write_entry(model, overflow, 0xFFFF_FFFF_FFFF_FFFF)
    assert model.read(overflow + 4) == (0x00FF_FFFF, OKAY)
    pools = rpc.vlan_pools_address(3, 0)
    write_entry(model, pools, 0xFFFF_FFFF_FFFF_FFFF)
    assert model.read(pools + 4) == (0xFFFF_FFFF, OKAY)


# register map and errors
@pytest.mark.parametrize(
    "address",
    [
        rpc.port_address(0, 0x2000 + 8 * rpc.OVERFLOW_DEPTH),
        rpc.port_address(1, 0x2100),
        rpc.port_address(2, 0x2500),
        rpc.port_address(3, 0x3FFC),
        rpc.shared_address(0x2028),
        rpc.shared_address(0x2140),
        rpc.shared_address(0x2208),
        rpc.shared_address(0x3FFC),
        0x14000,
        0x1FFFC,
    ],
)
def test_unmapped_address(model, address):
    assert model.write(address, 0xFFFF_FFFF) == SLVERR
    assert model.read(address) == (0, SLVERR)


@pytest.mark.parametrize("depth", [8, 16, 32])
def test_overflow_depth_bounds(depth):
    model = rpc.Classifier(depth)
    last = rpc.overflow_address(0, depth - 1)
    beyond = rpc.overflow_address(0, depth)
    assert model.write(last, 1) == OKAY
    assert model.write(last + 4, 0) == OKAY
    assert model.write(beyond, 1) == SLVERR
    assert model.write(beyond + 4, 0) == SLVERR
    assert model.read(beyond) == (0, SLVERR)
    assert model.read(rpc.CAPABILITY_ADDRESS) == (depth, OKAY)


@pytest.mark.parametrize("depth", [7, 33])
def test_overflow_depth_outside_range(depth):
    with pytest.raises(ValueError):
        rpc.Classifier(depth)


@pytest.mark.parametrize("strobe", [0x0, 0x1, 0x7, 0xE])
def test_partial_strobe_refused(model, strobe):
    assert model.write(rpc.vlan_id_address(0, 0), 0x8000_0064, strobe) == SLVERR
    assert model.write(rpc.filter_address(0, 0, 1), 0x1234, strobe) == SLVERR
    assert model.staging is None
    assert model.read(rpc.vlan_id_address(0, 0)) == (0, OKAY)


def test_capability_is_read_only(model):
    assert model.write(rpc.CAPABILITY_ADDRESS, 0) == SLVERR
    assert model.read(rpc.CAPABILITY_ADDRESS) == (rpc.OVERFLOW_DEPTH, OKAY)


def test_status_after_core_reset_and_clear_by_software(model):
    assert model.read(rpc.STATUS_ADDRESS) == (1, OKAY)
    assert model.write(rpc.STATUS_ADDRESS, 0) == OKAY
    assert model.read(rpc.STATUS_ADDRESS) == (1, OKAY)
    assert model.write(rpc.STATUS_ADDRESS, 0xFFFF_FFFE) == OKAY
    assert model.read(rpc.STATUS_ADDRESS) == (1, OKAY)
    assert model.write(rpc.STATUS_ADDRESS, 1) == OKAY
    assert model.read(rpc.STATUS_ADDRESS) == (0, OKAY)
    model.axi_reset()
    assert model.read(rpc.STATUS_ADDRESS) == (0, OKAY)
    model.core_reset()
    assert model.read(rpc.STATUS_ADDRESS) == (1, OKAY)


def test_core_reset_clears_every_table(model):
    add_unicast(model, 0, MAC_A, 20)
    write_entry(model, rpc.overflow_address(1, 0), rpc.filter_entry(MAC_B, 2))
    add_vlan(model, 2, 0, 100, pool_set(1))
    write_entry(model, rpc.mc_bin_address(5), 1)
    write_flag(model, "mc_promisc", 1)
    add_mirror(model, 0, rpc.MIRROR_SMAC, 1, mac=SOURCE)
    model.core_reset()
    for address in (
        rpc.filter_address(0, 0, rpc.filter_set(MAC_A)),
        rpc.overflow_address(1, 0),
        rpc.vlan_pools_address(2, 0),
        rpc.vlan_id_address(2, 0),
        rpc.mc_bin_address(5),
        rpc.flag_address("untagged_accept"),
        rpc.flag_address("mc_promisc"),
        rpc.mirror_address(0, "ctrl"),
        rpc.mirror_address(0, "mac_lo"),
    ):
        assert model.read(address) == (0, OKAY)
    assert classify(model, dmac=MAC_A) == rpc.Result(0, 0)


def test_access_during_reset_or_clear(model):
    model.busy = True
    assert model.read(rpc.STATUS_ADDRESS) == (0, SLVERR)
    assert model.write(rpc.flag_address("uc_promisc"), 1) == SLVERR
    assert model.write(rpc.filter_address(0, 0, 0), 1) == SLVERR
    model.busy = False
    assert model.staging is None
    assert model.read(rpc.flag_address("uc_promisc")) == (0, OKAY)


def test_register_fields(model):
    assert model.write(rpc.vlan_id_address(3, 63), 0xFFFF_FFFF) == OKAY
    assert model.read(rpc.vlan_id_address(3, 63)) == (0x8000_0FFF, OKAY)
    assert model.write(rpc.mirror_address(3, "ctrl"), 0xFFFF_FFFF) == OKAY
    assert model.read(rpc.mirror_address(3, "ctrl")) == (0x8000_3F03, OKAY)
    assert model.write(rpc.mirror_address(3, "match"), 0xFFFF_FFFF) == OKAY
    assert model.read(rpc.mirror_address(3, "match")) == (0x003F_0FFF, OKAY)
    assert model.write(rpc.mirror_address(3, "mac_hi"), 0xFFFF_FFFF) == OKAY
    assert model.read(rpc.mirror_address(3, "mac_hi")) == (0xFFFF, OKAY)
    assert model.write(rpc.flag_address("vlan_promisc") + 4, 0x8000_0000) == OKAY
    assert model.read(rpc.flag_address("vlan_promisc")) == (0, OKAY)
    assert model.flags["vlan_promisc"] == 1 << 63


def test_low_address_bits_ignored(model):
    assert model.write(rpc.vlan_id_address(0, 1) + 3, 0x8000_0002) == OKAY
    assert model.read(rpc.vlan_id_address(0, 1) + 1) == (0x8000_0002, OKAY)


# directed cases
def test_directed_cases_are_current():
    lines = gen_cases.build_records()
    committed = (ROOT / "tests" / "cases" / "directed.hex").read_text().split()
    assert committed == lines
    assert len(lines) < 400
    assert all(len(line) == 64 for line in lines)
    assert int(lines[-1], 16) >> 248 == 0x00
    assert int(lines[-2], 16) >> 248 == 0x05

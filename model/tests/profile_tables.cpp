// Profile value, contrast regions, banks and the table addresses of the register bus.
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

// v = clamp(((E[s] G + 128) >> 8) + O, 0, 255) with E indexed by the 10-bit pattern of s
int expected_value(const Tables& tables, int bank, int s, int inside, int layer) {
    const int region = 2 * layer + inside;
    const int entry = tables.edge[bank][s < 0 ? s + 1024 : s];
    const int gain = tables.gain[bank][region];
    const int pattern = tables.offset[bank][region];
    const int offset = pattern >= 512 ? pattern - 1024 : pattern;
    return std::max(0, std::min(255, ((entry * gain + 128) >> 8) + offset));
}

Tables single(int entry, int gain, int offset_pattern) {
    Tables tables;
    for (auto& bank : tables.edge) bank.fill(static_cast<uint8_t>(entry));
    for (auto& bank : tables.gain) bank.fill(static_cast<uint16_t>(gain));
    for (auto& bank : tables.offset) bank.fill(static_cast<uint16_t>(offset_pattern));
    return tables;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // ROUNDING AND CLAMPING BY HAND
    {
        struct Case {
            int entry, gain, offset;
            int v;
            const char* name;
        };
        const Case cases[] = {
            {1, 128, 0, 1, "E 1, G 128: (128 + 128) >> 8 = 1"},
            {1, 127, 0, 0, "E 1, G 127: (127 + 128) >> 8 = 0"},
            {3, 171, 0, 2, "E 3, G 171: (513 + 128) >> 8 = 2"},
            {200, 256, 0, 200, "G 256 is unity"},
            {100, 256, 0x3FF, 99, "offset pattern 0x3FF is -1"},
            {200, 256, 0x3C0, 136, "offset pattern 0x3C0 is -64"},
            {10, 256, 0x200, 0, "offset -512 clamps at 0"},
            {0, 0, 0x1FF, 255, "offset +511 clamps at 255"},
            {255, 511, 0, 255, "E 255, G 511: 509 clamps at 255"},
            {128, 384, 0x3C0, 128, "E 128, G 384, offset -64: 192 - 64 = 128"},
            {255, 1, 0, 1, "E 255, G 1: (255 + 128) >> 8 = 1"},
        };
        for (const Case& c : cases) {
            const int v = profile_value(single(c.entry, c.gain, c.offset), 0, 0, 1, 0);
            check(v == c.v, std::string(c.name) + (v == c.v ? "" : " (got " + std::to_string(v) + ")"));
        }
    }

    // INDEXING BY THE 10-BIT PATTERN OF s, FOUR REGIONS, TWO BANKS
    {
        Tables tables;
        for (int bank = 0; bank < 2; ++bank) {
            for (int k = 0; k < 1024; ++k) tables.edge[bank][k] = static_cast<uint8_t>((k * 37 + bank * 101) & 0xFF);
            for (int region = 0; region < 4; ++region) {
                tables.gain[bank][region] = static_cast<uint16_t>(256 + 60 * region - 90 * bank);
                tables.offset[bank][region] = static_cast<uint16_t>((region * 25 - 40 + 30 * bank) & 0x3FF);
            }
        }
        Tables marked = single(0, 256, 0);
        marked.edge[0][1023] = 11;
        marked.edge[0][768] = 22;
        marked.edge[0][256] = 33;
        marked.edge[0][0] = 44;
        check(profile_value(marked, 0, -1, 0, 0) == 11 && profile_value(marked, 0, -256, 0, 0) == 22 &&
                  profile_value(marked, 0, 256, 1, 0) == 33 && profile_value(marked, 0, 0, 1, 1) == 44,
              "s = -1 reads entry 1,023, s = -256 entry 768, s = +256 entry 256, s = 0 entry 0");

        long long cases = 0, differ = 0;
        std::string first;
        for (int bank = 0; bank < 2; ++bank)
            for (int s = -256; s <= 256; ++s)
                for (int inside = 0; inside < 2; ++inside)
                    for (int layer = 0; layer < 2; ++layer) {
                        ++cases;
                        const int got = profile_value(tables, bank, s, inside, layer);
                        const int want = expected_value(tables, bank, s, inside, layer);
                        if (got != want && differ++ == 0)
                            first = " (bank " + std::to_string(bank) + ", s " + std::to_string(s) + ", region " +
                                    std::to_string(2 * layer + inside) + ": " + std::to_string(got) + " expected " +
                                    std::to_string(want) + ")";
                    }
        check(differ == 0, "every reachable s, region {layer, inside} and bank: " + std::to_string(cases) + " values, " +
                               std::to_string(differ) + " differ" + first);

        Tables regions = single(100, 256, 0);
        for (int bank = 0; bank < 2; ++bank)
            for (int region = 0; region < 4; ++region) regions.offset[bank][region] = static_cast<uint16_t>(10 * region + 50 * bank);
        check(profile_value(regions, 0, 8, 0, 0) == 100 && profile_value(regions, 0, 8, 1, 0) == 110 &&
                  profile_value(regions, 0, 8, 0, 1) == 120 && profile_value(regions, 0, 8, 1, 1) == 130 &&
                  profile_value(regions, 1, 8, 1, 1) == 180,
              "region 0 outside, 1 inside, 2 outside with layer set, 3 inside with layer set; bank 1 its own");

        Plane<DistancePixel> distance(-4, 10, 3, 4);
        for (int y = -4; y < -1; ++y)
            for (int x = 10; x < 14; ++x) {
                DistancePixel& p = distance(y, x);
                p.s = static_cast<int16_t>((x * 53 + y * 17) % 257 - 128);
                p.inside = static_cast<uint8_t>(x & 1);
                p.layer = static_cast<uint8_t>((y & 2) >> 1);
            }
        const Plane<uint8_t> v = profile(distance, tables, 1, false);
        bool same = v.first_row() == -4 && v.first_column() == 10 && v.rows() == 3 && v.columns() == 4;
        for (int y = -4; same && y < -1; ++y)
            for (int x = 10; x < 14; ++x)
                same = same && v(y, x) == expected_value(tables, 1, distance(y, x).s, distance(y, x).inside, distance(y, x).layer);
        check(same, "profile over a plane keeps its rows and columns and uses the named bank");
    }

    // TABLE ADDRESSES
    {
        LaneConfig config;
        bool ok = config.write(0x10000u + 4 * 5, 0x1234u) && config.tables.edge[0][5] == 0x34;
        ok = ok && config.write(0x11000u + 4 * 1023, 0xFFu) && config.tables.edge[1][1023] == 0xFF;
        ok = ok && config.write(0x14000u + 4 * 6, 0x5678u) && config.tables.edge1[0][6] == 0x78;
        ok = ok && config.write(0x15000u + 4 * 1022, 0xA5u) && config.tables.edge1[1][1022] == 0xA5;
        ok = ok && config.write(0x12000u + 8 * 3, 0xFFFFu) && config.tables.gain[0][3] == 0x1FF;
        ok = ok && config.write(0x12004u + 8 * 2, 0xFFFFu) && config.tables.offset[0][2] == 0x3FF;
        ok = ok && config.write(0x12040u + 8 * 1, 300u) && config.tables.gain[1][1] == 300;
        ok = ok && config.write(0x12044u + 8 * 0, 0x200u) && config.tables.offset[1][0] == 0x200;
        ok = ok && config.tables.edge[0][6] == 0 && config.tables.edge1[0][5] == 0 && config.tables.edge[1][1022] == 0 &&
             config.tables.edge1[1][1023] == 0;
        check(ok, "writes land at E_0 0x10000 + 4k and 0x11000 + 4k, E_1 0x14000 + 4k and 0x15000 + 4k, gain "
                  "0x12000 + 8r, offset 0x12004 + 8r, bank 1 at + 0x40; gain 9 bits, offset 10 bits, E 8 bits, "
                  "each set apart");
        check(!config.write(0x0008u, 1) && !config.write(0x0018u, 1), "CONTROL and LATENCY are not lane writes");
        check(!config.write(0x001Cu, 0xABCD1234u) && config.read_lane(0x0007) == 0,
              "the former LAYER_MAP address 0x1C is no lane write and cfg_addr 0x0007 reads 0");
        check(!config.write(0x16000u, 1) && !config.write(0x16044u, 1) && config.read_lane(0x5800) == 0 &&
                  config.read_lane(0x5811) == 0,
              "no contrast table at address bit 14 set (0x16000, cfg_addr 0x5800)");

        ok = lane_config_address(0x10000u) == 0x4000 && lane_config_address(0x11000u) == 0x4400 &&
             lane_config_address(0x14000u) == 0x5000 && lane_config_address(0x15000u) == 0x5400 &&
             lane_config_address(0x12000u) == 0x4800 && lane_config_address(0x12004u) == 0x4801 &&
             lane_config_address(0x12040u) == 0x4810 && lane_config_address(0x12044u) == 0x4811;
        ok = ok && config.read_lane(0x4000 + 5) == 0x34 && config.read_lane(0x4400 + 1023) == 0xFF &&
             config.read_lane(0x5000 + 6) == 0x78 && config.read_lane(0x5400 + 1022) == 0xA5 &&
             config.read_lane(0x4800 + 6) == 0x1FF && config.read_lane(0x4801 + 4) == 0x3FF &&
             config.read_lane(0x4810 + 2) == 300 && config.read_lane(0x4811) == 0x200;
        check(ok, "cfg_addr is byte address bits 17:2: 0x4000 + k, 0x4400 + k, 0x5000 + k, 0x5400 + k, 0x4800 + 2r, "
                  "0x4801 + 2r, 0x4810 + 2r, 0x4811 + 2r");
        check(edge_address(0, 0, 7) == 0x1001Cu && edge_address(0, 1, 7) == 0x1101Cu && edge_address(1, 0, 7) == 0x1401Cu &&
                  edge_address(1, 1, 7) == 0x1501Cu,
              "edge_address(set, bank, k)");

        Tables tables;
        for (int k = 0; k < 1024; ++k) {
            tables.edge[1][k] = static_cast<uint8_t>(k ^ 0x5A);
            tables.edge1[1][k] = static_cast<uint8_t>(k ^ 0xC3);
        }
        for (int region = 0; region < 4; ++region) {
            tables.gain[1][region] = static_cast<uint16_t>(100 + region);
            tables.offset[1][region] = static_cast<uint16_t>(1000 + region);
        }
        LaneConfig loaded;
        bool all_written = true;
        const std::vector<RegisterAccess> writes = table_writes(tables, 1);
        for (const RegisterAccess& access : writes) all_written = all_written && loaded.write(access.first, access.second);
        check(all_written && writes.size() == 2048 + 8 && loaded.tables.edge[1] == tables.edge[1] &&
                  loaded.tables.edge1[1] == tables.edge1[1] && loaded.tables.gain[1] == tables.gain[1] &&
                  loaded.tables.offset[1] == tables.offset[1] && loaded.tables.edge[0] == Tables().edge[0] &&
                  loaded.tables.edge1[0] == Tables().edge1[0],
              "table_writes of bank 1 gives 2,056 writes that load E_0, E_1 and contrast of bank 1 and leave bank 0 alone");
    }

    std::printf("profile_tables: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}

#include "d2db/registers.hpp"

namespace d2db {

namespace {

// cfg_addr ranges of the tables
constexpr uint16_t kConfigEdge = 0x4000;       // E_0, 0x400 a bank
constexpr uint16_t kConfigEdgeSet = 0x1000;    // E_1 at 0x5000
constexpr uint16_t kConfigContrast = 0x4800;
constexpr uint16_t kConfigContrastEnd = 0x4820;

bool is_edge(uint16_t config_address) {
    const uint16_t base = config_address & ~kConfigEdgeSet;
    return base >= kConfigEdge && base < kConfigContrast;
}

bool is_contrast(uint16_t config_address) {
    return config_address >= kConfigContrast && config_address < kConfigContrastEnd;
}

}  // namespace

bool LaneConfig::write(uint32_t address, uint32_t data) {
    if (address % 4 != 0 || address < kRegEdgeBank0 || address >= kRegEdgeSet + kRegContrast) return false;
    return write_lane(lane_config_address(address), data);
}

bool LaneConfig::write_lane(uint16_t config_address, uint32_t data) {
    if (is_edge(config_address)) {
        const int set = (config_address & kConfigEdgeSet) ? 1 : 0;
        const int bank = (config_address >> 10) & 1;
        tables.edge_set(set)[bank][config_address & 0x3FF] = static_cast<uint8_t>(data & 0xFF);
        return true;
    }
    if (is_contrast(config_address)) {
        const int bank = (config_address >> 4) & 1;
        const int region = (config_address >> 1) & 7;
        if (region >= kRegions) return false;
        if (config_address & 1)
            tables.offset[bank][region] = static_cast<uint16_t>(data & 0x3FF);
        else
            tables.gain[bank][region] = static_cast<uint16_t>(data & 0x1FF);
        return true;
    }
    return false;
}

uint32_t LaneConfig::read_lane(uint16_t config_address) const {
    if (is_edge(config_address)) {
        const int set = (config_address & kConfigEdgeSet) ? 1 : 0;
        return tables.edge_set(set)[(config_address >> 10) & 1][config_address & 0x3FF];
    }
    if (is_contrast(config_address)) {
        const int bank = (config_address >> 4) & 1;
        const int region = (config_address >> 1) & 7;
        if (region >= kRegions) return 0;
        return (config_address & 1) ? tables.offset[bank][region] : tables.gain[bank][region];
    }
    return 0;
}

std::vector<RegisterAccess> table_writes(const Tables& tables, int bank) {
    std::vector<RegisterAccess> writes;
    for (int set = 0; set < kEdgeSets; ++set)
        for (int k = 0; k < kEdgeEntries; ++k)
            writes.emplace_back(edge_address(set, bank, k), tables.edge_set(set)[bank][k]);
    for (int region = 0; region < kRegions; ++region) {
        writes.emplace_back(gain_address(bank, region), tables.gain[bank][region]);
        writes.emplace_back(offset_address(bank, region), tables.offset[bank][region]);
    }
    return writes;
}

}  // namespace d2db

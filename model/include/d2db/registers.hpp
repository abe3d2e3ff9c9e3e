#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "d2db/frames.hpp"

namespace d2db {

// CONTROL AND STATUS
constexpr uint32_t kRegId = 0x0000;
constexpr uint32_t kRegVersion = 0x0004;
constexpr uint32_t kRegControl = 0x0008;
constexpr uint32_t kRegStatus = 0x000C;
constexpr uint32_t kRegMacLow = 0x0010;
constexpr uint32_t kRegMacHigh = 0x0014;
constexpr uint32_t kRegLatency = 0x0018;
constexpr uint32_t kRegSlotCommand = 0x0020;
constexpr uint32_t kRegDense = 0x0034;
constexpr uint32_t kRegFault = 0x0038;

constexpr uint32_t kIdValue = 0x44324442;
constexpr uint32_t kVersionValue = 0x00020000;
constexpr uint32_t kLatencyReset = 0x00001000;

// TABLES
constexpr uint32_t kRegEdgeBank0 = 0x10000;   // E_0, + 0x1000 for bank 1
constexpr uint32_t kRegEdgeBank1 = 0x11000;
constexpr uint32_t kRegContrast = 0x12000;    // + 0x40 bank + 8 region, offset at + 4
constexpr uint32_t kRegEdgeSet = 0x4000;      // address bit 14 selects E_1

constexpr int kEdgeEntries = 1024;
constexpr int kRegions = 4;
constexpr int kEdgeSets = 2;

inline uint32_t edge_address(int set, int bank, int index) {
    return (set ? kRegEdgeSet : 0u) + (bank ? kRegEdgeBank1 : kRegEdgeBank0) + 4u * index;
}
inline uint32_t gain_address(int bank, int region) { return kRegContrast + 0x40u * bank + 8u * region; }
inline uint32_t offset_address(int bank, int region) { return gain_address(bank, region) + 4u; }

// Lane-side cfg_addr, register byte address bits 17:2.
inline uint16_t lane_config_address(uint32_t address) { return static_cast<uint16_t>((address >> 2) & 0xFFFF); }

using EdgeTable = std::array<uint8_t, kEdgeEntries>;

struct Tables {
    std::array<EdgeTable, 2> edge{};                          // E_0 by bank
    std::array<EdgeTable, 2> edge1{};                         // E_1 by bank
    std::array<std::array<uint16_t, kRegions>, 2> gain{};     // 9-bit, 256 is 1.0
    std::array<std::array<uint16_t, kRegions>, 2> offset{};   // 10-bit two's complement pattern

    std::array<EdgeTable, 2>& edge_set(int set) { return set ? edge1 : edge; }
    const std::array<EdgeTable, 2>& edge_set(int set) const { return set ? edge1 : edge; }
};

// Lane state that the register bus writes.
struct LaneConfig {
    Tables tables;

    // Applies a write to a table and returns false for any other address.
    bool write(uint32_t address, uint32_t data);
    bool write_lane(uint16_t config_address, uint32_t data);
    uint32_t read_lane(uint16_t config_address) const;
};

// Writes that load one bank of the tables, E_0, E_1 and the contrast table.
std::vector<RegisterAccess> table_writes(const Tables& tables, int bank);

}  // namespace d2db

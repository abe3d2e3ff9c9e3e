#pragma once

#include <cstdint>

#include "d2db/distance.hpp"
#include "d2db/registers.hpp"

namespace d2db {

inline int region_of(int inside, int layer) { return (layer << 1) | inside; }

// group selects E_0 or E_1, and is already ANDed with the pass's two-set bit.
uint8_t profile_value(const Tables& tables, int bank, int s, int inside, int layer, int group = 0);

Plane<uint8_t> profile(const Plane<DistancePixel>& distance, const Tables& tables, int bank, bool two_sets);

}  // namespace d2db

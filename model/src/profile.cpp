#include "d2db/profile.hpp"

#include <algorithm>

namespace d2db {

uint8_t profile_value(const Tables& tables, int bank, int s, int inside, int layer, int group) {
    const int region = region_of(inside, layer);
    const int edge = tables.edge_set(group)[bank][static_cast<unsigned>(s) & 0x3FF];
    const int gain = tables.gain[bank][region] & 0x1FF;
    const int pattern = tables.offset[bank][region] & 0x3FF;
    const int offset = pattern >= 512 ? pattern - 1024 : pattern;
    const int value = ((edge * gain + 128) >> 8) + offset;
    return static_cast<uint8_t>(std::clamp(value, 0, 255));
}

Plane<uint8_t> profile(const Plane<DistancePixel>& distance, const Tables& tables, int bank, bool two_sets) {
    Plane<uint8_t> out(distance.first_row(), distance.first_column(), distance.rows(), distance.columns());
    for (int y = distance.first_row(); y < distance.end_row(); ++y)
        for (int x = distance.first_column(); x < distance.end_column(); ++x) {
            const DistancePixel& p = distance(y, x);
            out(y, x) = profile_value(tables, bank, p.s, p.inside, p.layer, two_sets ? p.group : 0);
        }
    return out;
}

}  // namespace d2db

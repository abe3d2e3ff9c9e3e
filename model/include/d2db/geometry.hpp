#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

namespace d2db {

// FIXED SIZES
constexpr int kLanes = 8;
constexpr int kZones = 16;
constexpr int kHalo = 36;          // distance clamp plus blur radius
constexpr int kClamp = 32;         // distance window half-width in pixels
constexpr int kBlurRadius = 4;
constexpr int kBandRows = 32;
constexpr int kUnclippedZone = 15;
constexpr int kMinWidth = 576;
constexpr int kMaxWidth = 2048;
constexpr int kMaxLength = 65535;

// MASK PIXEL BITS
constexpr uint8_t kInsideBit = 1;
constexpr uint8_t kEdgeBit = 2;
constexpr uint8_t kLayerBit = 4;
constexpr uint8_t kGroupBit = 8;    // edge group, only ever set beside kEdgeBit

class Error : public std::runtime_error {
public:
    explicit Error(const std::string& what) : std::runtime_error(what) {}
};

struct Point {
    int x = 0;
    int y = 0;
    bool operator==(const Point& other) const { return x == other.x && y == other.y; }
    bool operator!=(const Point& other) const { return !(*this == other); }
};

// A closed outline on pixel corners in stripe coordinates, last vertex joined to the first.
struct Polygon {
    int layer = 0;
    std::vector<Point> vertices;
};

struct Geometry {
    int width = 2048;   // S
    int length = 1;     // L

    int lane_width() const { return width / kLanes; }
    int window_width() const { return lane_width() + 2 * kHalo; }
    int bands() const { return (length + 2 * kHalo + kBandRows - 1) / kBandRows; }
    int band_top(int band) const { return kBandRows * band - kHalo; }
    int window_start(int lane) const { return lane * lane_width() - kHalo; }
    bool reduced_rate() const { return width < 1792; }
    bool valid() const;

    int zone_start(int zone) const;
    int zone_end(int zone) const;
    uint8_t zone_lanes(int zone) const;   // bit i set when lane i receives the zone
};

// Throws Error when an edge is not horizontal, vertical or at 45 degrees, or has zero length.
void check_outline(const Polygon& polygon);

// A rectangular array of values indexed by stripe row and stripe column.
template <typename T>
class Plane {
public:
    Plane() = default;
    Plane(int first_row, int first_column, int rows, int columns, T fill = T())
        : first_row_(first_row), first_column_(first_column), rows_(rows), columns_(columns),
          data_(static_cast<size_t>(rows) * static_cast<size_t>(columns), fill) {}

    int first_row() const { return first_row_; }
    int first_column() const { return first_column_; }
    int rows() const { return rows_; }
    int columns() const { return columns_; }
    int end_row() const { return first_row_ + rows_; }
    int end_column() const { return first_column_ + columns_; }
    bool contains(int row, int column) const {
        return row >= first_row_ && row < end_row() && column >= first_column_ && column < end_column();
    }

    T& operator()(int row, int column) {
        return data_[static_cast<size_t>(row - first_row_) * columns_ + (column - first_column_)];
    }
    const T& operator()(int row, int column) const {
        return data_[static_cast<size_t>(row - first_row_) * columns_ + (column - first_column_)];
    }
    const T* row_data(int row) const { return &data_[static_cast<size_t>(row - first_row_) * columns_]; }
    T* row_data(int row) { return &data_[static_cast<size_t>(row - first_row_) * columns_]; }
    bool empty() const { return data_.empty(); }
    void clear() { data_.clear(); data_.shrink_to_fit(); rows_ = 0; columns_ = 0; }

private:
    int first_row_ = 0;
    int first_column_ = 0;
    int rows_ = 0;
    int columns_ = 0;
    std::vector<T> data_;
};

}  // namespace d2db

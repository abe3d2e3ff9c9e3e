// Beam-spot blur: identity kernel, rounding points, saturation and a direct sum on random data.
#include <algorithm>
#include <array>
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

using Taps = std::array<uint16_t, 5>;

// v on rows -4 .. L + 3 and columns [first - 4, end + 4)
Plane<uint8_t> value_plane(int length, int first, int end, uint8_t fill) {
    return Plane<uint8_t>(-4, first - 4, length + 8, end - first + 8, fill);
}

// One output pixel straight from the formulas, nine taps each way
int direct_output(const Plane<uint8_t>& v, const Taps& cv, const Taps& ch, int x, int y) {
    long long h = 0;
    for (int j = -4; j <= 4; ++j) {
        long long a = 0;
        for (int k = -4; k <= 4; ++k) a += static_cast<long long>(cv[std::abs(k)]) * v(y + k, x + j);
        const long long u = std::min(4095LL, (a + 32) >> 6);
        h += static_cast<long long>(ch[std::abs(j)]) * u;
    }
    return static_cast<int>(std::min(255LL, (h + 8192) >> 14));
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const Taps identity{{1024, 0, 0, 0, 0}};

    // IDENTITY KERNEL
    {
        Random random(11);
        Plane<uint8_t> v = value_plane(20, 64, 136, 0);
        for (int y = v.first_row(); y < v.end_row(); ++y)
            for (int x = v.first_column(); x < v.end_column(); ++x) v(y, x) = static_cast<uint8_t>(random.next());
        const Plane<uint16_t> u = blur_vertical(v, identity, 20);
        bool fixed_point = u.first_row() == 0 && u.rows() == 20 && u.first_column() == 60 && u.columns() == 80;
        for (int y = 0; fixed_point && y < 20; ++y)
            for (int x = 60; x < 140; ++x) fixed_point = fixed_point && u(y, x) == 16 * v(y, x);
        check(fixed_point, "identity vertical pass gives u = 16 v, v in 8.4 fixed point, rows 0 .. L - 1");
        const Plane<uint8_t> out = blur_horizontal(u, identity, 64, 136);
        bool same = out.first_row() == 0 && out.rows() == 20 && out.first_column() == 64 && out.columns() == 72;
        for (int y = 0; same && y < 20; ++y)
            for (int x = 64; x < 136; ++x) same = same && out(y, x) == v(y, x);
        check(same, "identity kernel each way returns v on the core columns");
    }

    // ROUNDING
    {
        auto vertical_one = [](uint8_t value, const Taps& cv) {
            const Plane<uint8_t> v = value_plane(1, 0, 8, value);
            return static_cast<int>(blur_vertical(v, cv, 1)(0, 0));
        };
        check(vertical_one(32, Taps{{1, 0, 0, 0, 0}}) == 1 && vertical_one(31, Taps{{1, 0, 0, 0, 0}}) == 0,
              "u rounds half up: a = 32 gives 1, a = 31 gives 0");
        check(vertical_one(10, Taps{{0, 0, 0, 0, 1}}) == 0 && vertical_one(2, Taps{{0, 8, 0, 0, 0}}) == 1,
              "a sums both sides: cv4 = 1 on v = 10 gives a = 20, u 0; cv1 = 8 on v = 2 gives a = 32, u 1");

        Plane<uint16_t> u(0, -4, 1, 12, 0);
        const Taps three{{1, 1, 0, 0, 0}};
        u(0, -1) = 2730;
        u(0, 0) = 2731;
        u(0, 1) = 2731;
        const int up = blur_horizontal(u, three, 0, 1)(0, 0);
        u(0, 0) = 2730;
        const int down = blur_horizontal(u, three, 0, 1)(0, 0);
        check(up == 1 && down == 0, "output rounds half up: h = 8,192 gives 1, h = 8,191 gives 0");
    }

    // SATURATION
    {
        const Plane<uint8_t> bright = value_plane(1, 0, 8, 255);
        check(blur_vertical(bright, Taps{{1027, 0, 0, 0, 0}}, 1)(0, 0) == 4092 &&
                  blur_vertical(bright, Taps{{1028, 0, 0, 0, 0}}, 1)(0, 0) == 4095 &&
                  blur_vertical(bright, Taps{{2047, 2047, 2047, 2047, 2047}}, 1)(0, 0) == 4095,
              "u saturates at 4,095: cv0 1,027 on 255 gives 4,092, cv0 1,028 gives 4,096 clamped");
        Plane<uint16_t> full(0, -4, 1, 12, 4095);
        Plane<uint16_t> top(0, -4, 1, 12, 4080);
        check(blur_horizontal(top, identity, 0, 1)(0, 0) == 255 && blur_horizontal(full, identity, 0, 1)(0, 0) == 255 &&
                  blur_horizontal(full, Taps{{2047, 2047, 2047, 2047, 2047}}, 0, 1)(0, 0) == 255,
              "output saturates at 255: u 4,080 gives 255.5 rounded down to 255, u 4,095 gives 256 clamped");
    }

    // SYMMETRY AND TAP POSITIONS
    {
        Plane<uint8_t> v = value_plane(9, 0, 8, 0);
        v(4, 3) = 100;
        const Plane<uint16_t> u = blur_vertical(v, Taps{{0, 0, 0, 1024, 0}}, 9);
        bool ok = true;
        for (int y = 0; y < 9; ++y)
            for (int x = -4; x < 12; ++x) ok = ok && u(y, x) == ((x == 3 && (y == 1 || y == 7)) ? 1600 : 0);
        check(ok, "cv3 alone moves a pixel three rows up and down");

        Plane<uint16_t> line(0, -4, 1, 16, 0);
        line(0, 5) = 1000;
        const Plane<uint8_t> out = blur_horizontal(line, Taps{{0, 0, 0, 0, 2048 - 1}}, 0, 8);
        ok = true;
        for (int x = 0; x < 8; ++x) ok = ok && out(0, x) == (x == 1 ? 125 : 0);
        check(ok, "ch4 reaches four columns: u at column 5 shows at column 1 and nowhere else in [0, 8)");
    }

    // RANDOM DATA AGAINST THE DIRECT SUM
    {
        Random random(77);
        long long pixels = 0, differ = 0;
        for (int trial = 0; trial < 30; ++trial) {
            const int length = 1 + random.below(12);
            const int first = 8 * random.below(20), end = first + 8 * (1 + random.below(4));
            Plane<uint8_t> v = value_plane(length, first, end, 0);
            const int style = trial % 3;
            for (int y = v.first_row(); y < v.end_row(); ++y)
                for (int x = v.first_column(); x < v.end_column(); ++x)
                    v(y, x) = style == 0 ? static_cast<uint8_t>(random.next()) : static_cast<uint8_t>(random.below(2) ? 255 : 0);
            Taps cv, ch;
            for (int k = 0; k < 5; ++k) {
                cv[k] = static_cast<uint16_t>(style == 2 ? random.below(2048) : random.below(400));
                ch[k] = static_cast<uint16_t>(style == 2 ? random.below(2048) : random.below(400));
            }
            const Plane<uint8_t> out = blur_horizontal(blur_vertical(v, cv, length), ch, first, end);
            for (int y = 0; y < length; ++y)
                for (int x = first; x < end; ++x) {
                    ++pixels;
                    differ += out(y, x) != direct_output(v, cv, ch, x, y);
                }
        }
        check(differ == 0, "30 random planes and kernels, some saturating: " + std::to_string(pixels) + " pixels, " +
                               std::to_string(differ) + " differ from the direct sum");
    }

    std::printf("blur_kernel: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}

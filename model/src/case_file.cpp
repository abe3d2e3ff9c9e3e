#include "d2db/case_file.hpp"

#include <algorithm>
#include <cctype>
#include <cmath>
#include <fstream>
#include <sstream>

namespace d2db {

namespace {

const char* const kDirectionNames[8] = {"E", "SE", "S", "SW", "W", "NW", "N", "NE"};

class Parser {
public:
    Parser(const std::string& source, int line, std::vector<std::string> tokens)
        : source_(source), line_(line), tokens_(std::move(tokens)) {}

    [[noreturn]] void fail(const std::string& why) const {
        throw Error(source_ + ":" + std::to_string(line_) + ": " + why);
    }
    size_t size() const { return tokens_.size(); }
    const std::string& word(size_t k) const {
        if (k >= tokens_.size()) fail("missing field " + std::to_string(k) + " of '" + tokens_[0] + "'");
        return tokens_[k];
    }
    long long integer(size_t k, long long low, long long high) const {
        const std::string& text = word(k);
        size_t used = 0;
        long long value = 0;
        try {
            value = std::stoll(text, &used, 0);
        } catch (const std::exception&) {
            fail("'" + text + "' is not an integer");
        }
        if (used != text.size()) fail("'" + text + "' is not an integer");
        if (value < low || value > high) fail(text + " is outside " + std::to_string(low) + " .. " + std::to_string(high));
        return value;
    }
    double real(size_t k) const {
        const std::string& text = word(k);
        size_t used = 0;
        double value = 0;
        try {
            value = std::stod(text, &used);
        } catch (const std::exception&) {
            fail("'" + text + "' is not a number");
        }
        if (used != text.size()) fail("'" + text + "' is not a number");
        return value;
    }
    void expect(size_t count) const {
        if (tokens_.size() != count)
            fail("'" + tokens_[0] + "' takes " + std::to_string(count - 1) + " fields, got " +
                 std::to_string(tokens_.size() - 1));
    }

private:
    std::string source_;
    int line_;
    std::vector<std::string> tokens_;
};

constexpr long long kCoordinate = 1 << 20;

Polygon comb(int layer, int x0, int x1, int y0, int spine, int width, int pitch, int length) {
    std::vector<Point> local{{x0, 0}, {x1, 0}, {x1, spine}};
    const int reach = std::abs(length);
    std::vector<int> starts;
    for (int a = x0; a + width <= x1; a += pitch) starts.push_back(a);
    for (auto it = starts.rbegin(); it != starts.rend(); ++it) {
        const int a = *it;
        local.push_back({a + width, spine});
        local.push_back({a + width, spine + reach});
        local.push_back({a, spine + reach});
        local.push_back({a, spine});
    }
    local.push_back({x0, spine});

    Polygon polygon;
    polygon.layer = layer;
    for (const Point& p : local) polygon.vertices.push_back({p.x, length >= 0 ? y0 + p.y : y0 + spine - p.y});
    polygon.vertices = simplify_outline(polygon.vertices);
    return polygon;
}

// One shape statement starting at token first, moved by (dx, dy).
Polygon shape(const Parser& p, size_t first, int dx, int dy) {
    const std::string& kind = p.word(first);
    Polygon polygon;
    polygon.layer = static_cast<int>(p.integer(first + 1, 0, 15));
    auto coordinate = [&](size_t k) { return static_cast<int>(p.integer(k, -kCoordinate, kCoordinate)); };
    if (kind == "rect") {
        if (p.size() != first + 6) p.fail("rect takes TAG X0 Y0 X1 Y1");
        const int x0 = coordinate(first + 2) + dx, y0 = coordinate(first + 3) + dy;
        const int x1 = coordinate(first + 4) + dx, y1 = coordinate(first + 5) + dy;
        if (x1 <= x0 || y1 <= y0) p.fail("rect needs X1 > X0 and Y1 > Y0");
        polygon.vertices = {{x0, y0}, {x1, y0}, {x1, y1}, {x0, y1}};
    } else if (kind == "poly") {
        if (p.size() < first + 8 || (p.size() - first - 2) % 2 != 0) p.fail("poly takes TAG and at least three X Y pairs");
        for (size_t k = first + 2; k < p.size(); k += 2) polygon.vertices.push_back({coordinate(k) + dx, coordinate(k + 1) + dy});
    } else if (kind == "comb") {
        if (p.size() != first + 9) p.fail("comb takes TAG X0 X1 Y0 SPINE WIDTH PITCH LENGTH");
        const int x0 = coordinate(first + 2) + dx, x1 = coordinate(first + 3) + dx, y0 = coordinate(first + 4) + dy;
        const int spine = static_cast<int>(p.integer(first + 5, 1, kCoordinate));
        const int width = static_cast<int>(p.integer(first + 6, 1, kCoordinate));
        const int pitch = static_cast<int>(p.integer(first + 7, width + 1, kCoordinate));
        const int length = static_cast<int>(p.integer(first + 8, -kCoordinate, kCoordinate));
        if (x1 <= x0 || length == 0) p.fail("comb needs X1 > X0 and a nonzero LENGTH");
        polygon = comb(polygon.layer, x0, x1, y0, spine, width, pitch, length);
    } else {
        p.fail("unknown shape '" + kind + "'");
    }
    try {
        check_outline(polygon);
    } catch (const Error& error) {
        p.fail(error.what());
    }
    return polygon;
}

uint8_t parse_code(const Parser& p, size_t k) {
    const std::string& text = p.word(k);
    size_t letters = 0;
    while (letters < text.size() && std::isalpha(static_cast<unsigned char>(text[letters]))) ++letters;
    const std::string name = text.substr(0, letters);
    for (int d = 0; d < 8; ++d) {
        if (name != kDirectionNames[d]) continue;
        const std::string digits = text.substr(letters);
        if (digits.empty() || digits.find_first_not_of("0123456789") != std::string::npos) break;
        const int length = std::stoi(digits);
        if (length < 1 || length > kMaxCodeLength) p.fail("edge code length must be 1 .. 32 in '" + text + "'");
        return edge_code(d, length);
    }
    p.fail("'" + text + "' is not an edge code such as E4 or SW32");
}

std::array<uint16_t, 5> random_taps(Random& random) {
    std::array<uint16_t, 5> taps{};
    for (auto& tap : taps) tap = static_cast<uint16_t>(random.below(2048));
    return taps;
}

// Table of an edge or edge1 statement, BANK in field 1 and the preset from field 2 on.
EdgeTable edge_preset(const Parser& p) {
    const std::string& kind = p.word(2);
    if (kind == "erf") {
        p.expect(8);
        const double sigma = p.real(5);
        if (sigma <= 0) p.fail("erf sigma must be positive");
        return edge_erf(p.real(3), p.real(4), sigma, p.real(6), p.real(7));
    }
    if (kind == "ramp") {
        p.expect(3);
        return edge_ramp();
    }
    if (kind == "random") {
        p.expect(4);
        return edge_random(static_cast<uint64_t>(p.integer(3, 0, 0x7FFFFFFFFFFFFFFFll)));
    }
    p.fail("edge preset is erf, ramp or random");
}

void default_bank(Tables& tables, int bank) {
    tables.edge[bank] = edge_erf(48, 176, 0.7, 40, 0.8);
    for (int region = 0; region < kRegions; ++region) {
        tables.gain[bank][region] = 256;
        tables.offset[bank][region] = 0;
    }
}

}  // namespace

uint64_t Random::next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

std::array<uint8_t, kEdgeEntries> edge_erf(double outside, double inside, double sigma, double peak, double width) {
    std::array<uint8_t, kEdgeEntries> table{};
    for (int k = 0; k < kEdgeEntries; ++k) {
        const int s = k < 512 ? k : k - 1024;
        if (s < -256 || s > 256) continue;
        const double d = s / 8.0;
        double value = outside + (inside - outside) * 0.5 * (1.0 + std::erf(d / (sigma * std::sqrt(2.0))));
        if (width > 0) value += peak * std::exp(-d * d / (2.0 * width * width));
        table[k] = static_cast<uint8_t>(std::clamp(std::floor(value + 0.5), 0.0, 255.0));
    }
    return table;
}

std::array<uint8_t, kEdgeEntries> edge_ramp() {
    std::array<uint8_t, kEdgeEntries> table{};
    for (int k = 0; k < kEdgeEntries; ++k) {
        const int s = k < 512 ? k : k - 1024;
        if (s >= -256 && s <= 256) table[k] = static_cast<uint8_t>(std::clamp(128 + s / 2, 0, 255));
    }
    return table;
}

std::array<uint8_t, kEdgeEntries> edge_random(uint64_t seed) {
    Random random(seed);
    std::array<uint8_t, kEdgeEntries> table{};
    for (auto& entry : table) entry = static_cast<uint8_t>(random.next());
    return table;
}

std::array<uint16_t, 5> gauss_kernel(double sigma) {
    std::array<uint16_t, 5> taps{{1024, 0, 0, 0, 0}};
    if (sigma <= 0) return taps;
    double weights[5], total = 0;
    for (int k = 0; k < 5; ++k) {
        weights[k] = std::exp(-k * k / (2.0 * sigma * sigma));
        total += k == 0 ? weights[k] : 2 * weights[k];
    }
    int outer = 0;
    for (int k = 1; k < 5; ++k) {
        taps[k] = static_cast<uint16_t>(std::floor(1024.0 * weights[k] / total + 0.5));
        outer += 2 * taps[k];
    }
    taps[0] = static_cast<uint16_t>(1024 - outer);
    return taps;
}

Descriptor CaseFile::descriptor() const {
    Descriptor d;
    d.width = static_cast<uint16_t>(geometry.width);
    d.length = static_cast<uint16_t>(geometry.length);
    d.dies = static_cast<uint16_t>(dies);
    d.bank = static_cast<uint8_t>(bank);
    d.flags = two_sets ? kFlagTwoSets : 0;
    d.layer_map = layer_map;
    d.cv = cv;
    d.ch = ch;
    return d;
}

CaseFile parse_case(std::istream& input, const std::string& source_name) {
    CaseFile file;
    file.name = source_name;
    bool have_stripe = false;
    std::array<bool, 2> edge1_given{{false, false}};
    std::string text;
    int line = 0;
    while (std::getline(input, text)) {
        ++line;
        const size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::istringstream stream(text);
        std::vector<std::string> tokens;
        for (std::string token; stream >> token;) tokens.push_back(token);
        if (tokens.empty()) continue;
        const Parser p(source_name, line, tokens);
        const std::string& key = tokens[0];

        if (key == "name") {
            p.expect(2);
            file.name = tokens[1];
        } else if (key == "stripe") {
            p.expect(3);
            file.geometry.width = static_cast<int>(p.integer(1, 0, 65535));
            file.geometry.length = static_cast<int>(p.integer(2, 1, kMaxLength));
            have_stripe = true;
        } else if (key == "dies") {
            p.expect(2);
            file.dies = static_cast<int>(p.integer(1, 1, 65535));
        } else if (key == "latency") {
            p.expect(2);
            file.latency = static_cast<uint32_t>(p.integer(1, 0, 0xFFFFFF));
        } else if (key == "bank") {
            p.expect(2);
            file.bank = static_cast<int>(p.integer(1, 0, 1));
        } else if (key == "slot") {
            p.expect(2);
            file.slot = static_cast<int>(p.integer(1, 0, 1));
        } else if (key == "stripe_id") {
            p.expect(2);
            file.stripe = static_cast<uint32_t>(p.integer(1, 0, 0xFFFFFFFFll));
        } else if (key == "mac") {
            p.expect(3);
            file.host_mac = static_cast<uint64_t>(p.integer(1, 0, 0xFFFFFFFFFFFFll));
            file.renderer_mac = static_cast<uint64_t>(p.integer(2, 0, 0xFFFFFFFFFFFFll));
        } else if (key == "kernel") {
            const std::string& kind = p.word(1);
            if (kind == "gauss") {
                p.expect(4);
                file.cv = gauss_kernel(p.real(2));
                file.ch = gauss_kernel(p.real(3));
            } else if (kind == "taps") {
                p.expect(12);
                for (int k = 0; k < 5; ++k) file.cv[k] = static_cast<uint16_t>(p.integer(2 + k, 0, 2047));
                for (int k = 0; k < 5; ++k) file.ch[k] = static_cast<uint16_t>(p.integer(7 + k, 0, 2047));
            } else if (kind == "random") {
                p.expect(3);
                Random random(static_cast<uint64_t>(p.integer(2, 0, 0x7FFFFFFFFFFFFFFFll)));
                file.cv = random_taps(random);
                file.ch = random_taps(random);
            } else {
                p.fail("kernel is gauss, taps or random");
            }
        } else if (key == "edge" || key == "edge1") {
            const int set = key == "edge1" ? 1 : 0;
            const int bank = static_cast<int>(p.integer(1, 0, 1));
            if (!file.bank_loaded[bank]) default_bank(file.tables, bank);
            file.tables.edge_set(set)[bank] = edge_preset(p);
            if (set) edge1_given[bank] = true;
            file.bank_loaded[bank] = true;
        } else if (key == "two_sets") {
            p.expect(2);
            if (tokens[1] != "on" && tokens[1] != "off") p.fail("two_sets is on or off");
            file.two_sets = tokens[1] == "on";
        } else if (key == "contrast") {
            p.expect(5);
            const int bank = static_cast<int>(p.integer(1, 0, 1));
            const int region = static_cast<int>(p.integer(2, 0, 3));
            if (!file.bank_loaded[bank]) default_bank(file.tables, bank);
            file.tables.gain[bank][region] = static_cast<uint16_t>(p.integer(3, 0, 511));
            file.tables.offset[bank][region] = static_cast<uint16_t>(p.integer(4, -512, 511) & 0x3FF);
            file.bank_loaded[bank] = true;
        } else if (key == "layer_map") {
            p.expect(2);
            file.layer_map = static_cast<uint32_t>(p.integer(1, 0, 0xFFFFFFFFll));
        } else if (key == "order") {
            p.expect(2);
            if (tokens[1] != "rounds" && tokens[1] != "lanes") p.fail("order is rounds or lanes");
            file.options.lane_order = tokens[1] == "lanes";
        } else if (key == "clip") {
            p.expect(2);
            if (tokens[1] != "zones" && tokens[1] != "none") p.fail("clip is zones or none");
            file.options.clip_zones = tokens[1] == "zones";
        } else if (key == "rect" || key == "poly" || key == "comb") {
            file.polygons.push_back(shape(p, 0, 0, 0));
        } else if (key == "array") {
            const int nx = static_cast<int>(p.integer(1, 1, 65535));
            const int ny = static_cast<int>(p.integer(2, 1, 65535));
            const int px = static_cast<int>(p.integer(3, -kCoordinate, kCoordinate));
            const int py = static_cast<int>(p.integer(4, -kCoordinate, kCoordinate));
            const Polygon first = shape(p, 5, 0, 0);
            for (int j = 0; j < ny; ++j)
                for (int i = 0; i < nx; ++i) {
                    Polygon copy = first;
                    for (Point& v : copy.vertices) {
                        v.x += i * px;
                        v.y += j * py;
                    }
                    file.polygons.push_back(std::move(copy));
                }
        } else if (key == "piece") {
            RawPiece raw;
            raw.band = static_cast<int>(p.integer(1, 0, 65535));
            raw.piece.zone = static_cast<int>(p.integer(2, 0, 15));
            raw.piece.layer = static_cast<int>(p.integer(3, 0, 15));
            raw.piece.x0 = static_cast<int>(p.integer(4, 0, 2047));
            raw.piece.y0 = static_cast<int>(p.integer(5, 0, 31));
            for (size_t k = 6; k < tokens.size(); ++k) raw.piece.codes.push_back(parse_code(p, k));
            if (raw.piece.codes.size() > static_cast<size_t>(kMaxCodes)) p.fail("a piece takes at most 255 codes");
            file.raw_pieces.push_back(std::move(raw));
        } else if (key == "patch") {
            p.expect(3);
            file.patches.emplace_back(static_cast<size_t>(p.integer(1, 0, 0x7FFFFFFF)),
                                      static_cast<uint32_t>(p.integer(2, 0, 0xFFFFFFFFll)));
        } else {
            p.fail("unknown statement '" + key + "'");
        }
    }

    if (!have_stripe) throw Error(source_name + ": no 'stripe' statement");
    if (!file.geometry.valid())
        throw Error(source_name + ": stripe " + std::to_string(file.geometry.width) + " x " +
                    std::to_string(file.geometry.length) + " is outside the specification's geometry");
    if (!file.bank_loaded[file.bank]) {
        default_bank(file.tables, file.bank);
        file.bank_loaded[file.bank] = true;
    }
    for (int bank = 0; bank < 2; ++bank)
        if (!edge1_given[bank]) file.tables.edge1[bank] = file.tables.edge[bank];
    for (const RawPiece& raw : file.raw_pieces)
        if (raw.band >= file.geometry.bands())
            throw Error(source_name + ": piece in band " + std::to_string(raw.band) + " past the last band");
    return file;
}

CaseFile read_case(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw Error("cannot read " + path);
    std::string name = path;
    const size_t slash = name.find_last_of('/');
    if (slash != std::string::npos) name = name.substr(slash + 1);
    const size_t dot = name.rfind(".case");
    if (dot != std::string::npos) name.resize(dot);
    CaseFile file = parse_case(input, path);
    if (file.name == path) file.name = name;
    return file;
}

std::vector<uint32_t> case_slot_words(const CaseFile& file, BandPieces* pieces_out) {
    BandPieces pieces = make_pieces(file.geometry, file.polygons, file.options);
    for (const RawPiece& raw : file.raw_pieces) pieces[raw.band].push_back(raw.piece);
    std::vector<uint32_t> words = encode_slot(pieces);
    for (const auto& patch : file.patches) {
        if (patch.first >= words.size())
            throw Error("patch at word " + std::to_string(patch.first) + " is past the slot's " +
                        std::to_string(words.size()) + " words");
        words[patch.first] = patch.second;
    }
    if (pieces_out) *pieces_out = std::move(pieces);
    return words;
}

std::vector<RegisterAccess> case_register_writes(const CaseFile& file) {
    std::vector<RegisterAccess> writes;
    for (int bank = 0; bank < 2; ++bank)
        if (file.bank_loaded[bank]) {
            const auto bank_writes = table_writes(file.tables, bank);
            writes.insert(writes.end(), bank_writes.begin(), bank_writes.end());
        }
    writes.emplace_back(kRegLatency, file.latency);
    // rendering is enabled last, once the tables and latency are in place
    writes.emplace_back(kRegControl, 1u);
    return writes;
}

std::vector<Bytes> case_frames(const CaseFile& file, const std::vector<uint32_t>& slot_words) {
    const MacAddress renderer = MacAddress::from_value(file.renderer_mac);
    const MacAddress host = MacAddress::from_value(file.host_mac);
    std::vector<Bytes> frames;
    for (const Bytes& message : register_write_messages(0, case_register_writes(file)))
        frames.push_back(ethernet_frame(renderer, host, message));
    const Download download =
        make_download(static_cast<uint8_t>(file.slot), file.stripe, slot_bytes(slot_words), file.descriptor());
    for (const Bytes& message : download.messages) frames.push_back(ethernet_frame(renderer, host, message));
    return frames;
}

LaneConfig case_lane_config(const CaseFile& file) {
    LaneConfig config;
    config.tables = file.tables;
    return config;
}

}  // namespace d2db

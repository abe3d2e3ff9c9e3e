#include <sys/stat.h>

#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <string>

#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

void usage() {
    std::cerr << "usage: d2db_case CASE --out DIR [--dump] [--no-lvds] [--no-image] [--no-check] [--keep-spikes]\n";
}

void make_directory(const std::string& path) {
    std::string partial;
    for (size_t k = 0; k <= path.size(); ++k) {
        if (k == path.size() || path[k] == '/') {
            if (!partial.empty()) mkdir(partial.c_str(), 0755);
        }
        if (k < path.size()) partial += path[k];
    }
    struct stat info;
    if (stat(path.c_str(), &info) != 0 || !S_ISDIR(info.st_mode)) throw Error("cannot create " + path);
}

// Buffered hex text, one value a token.
class HexWriter {
public:
    explicit HexWriter(const std::string& path) : out_(path), path_(path) {
        if (!out_) throw Error("cannot write " + path);
    }
    ~HexWriter() { flush(); }

    void comment(const std::string& text) {
        buffer_ += "// " + text + "\n";
    }
    void value(uint64_t value, int digits) {
        if (!line_start_) buffer_ += ' ';
        char text[20];
        for (int k = digits - 1; k >= 0; --k) {
            text[k] = "0123456789abcdef"[value & 15];
            value >>= 4;
        }
        buffer_.append(text, digits);
        line_start_ = false;
        if (buffer_.size() > (1 << 20)) flush();
    }
    // Continues the last token, for values wider than 64 bits.
    void more(uint64_t value, int digits) {
        line_start_ = true;
        this->value(value, digits);
    }
    void end_line() {
        buffer_ += '\n';
        line_start_ = true;
    }
    void flush() {
        out_.write(buffer_.data(), static_cast<std::streamsize>(buffer_.size()));
        buffer_.clear();
        if (!out_) throw Error("write failed on " + path_);
    }

private:
    std::ofstream out_;
    std::string path_;
    std::string buffer_;
    bool line_start_ = true;
};

template <typename T, typename F>
void write_plane(const std::string& path, const std::string& title, const Plane<T>& plane, int digits, F encode) {
    HexWriter out(path);
    out.comment(title + ", rows " + std::to_string(plane.first_row()) + " .. " + std::to_string(plane.end_row() - 1) +
                ", columns " + std::to_string(plane.first_column()) + " .. " + std::to_string(plane.end_column() - 1));
    for (int y = plane.first_row(); y < plane.end_row(); ++y) {
        for (int x = plane.first_column(); x < plane.end_column(); ++x) out.value(encode(plane(y, x)), digits);
        out.end_line();
    }
}

void write_pgm(const std::string& path, const Image& image) {
    std::ofstream out(path, std::ios::binary);
    out << "P5\n" << image.width << " " << image.length << "\n255\n";
    out.write(reinterpret_cast<const char*>(image.pixels.data()), static_cast<std::streamsize>(image.pixels.size()));
    if (!out) throw Error("write failed on " + path);
}

}  // namespace

int main(int argc, char** argv) {
    std::string case_path, out_dir;
    bool dump = false, lvds = true, image_files = true, check = true, keep_spikes = false;
    for (int k = 1; k < argc; ++k) {
        const std::string arg = argv[k];
        if (arg == "--out" && k + 1 < argc) {
            out_dir = argv[++k];
        } else if (arg == "--dump") {
            dump = true;
        } else if (arg == "--no-lvds") {
            lvds = false;
        } else if (arg == "--no-image") {
            image_files = false;
        } else if (arg == "--no-check") {
            check = false;
        } else if (arg == "--keep-spikes") {
            keep_spikes = true;
        } else if (!arg.empty() && arg[0] != '-' && case_path.empty()) {
            case_path = arg;
        } else {
            usage();
            return 2;
        }
    }
    if (case_path.empty() || out_dir.empty()) {
        usage();
        return 2;
    }

    try {
        CaseFile file = read_case(case_path);
        if (keep_spikes) file.options.fold_spikes = false;
        const Geometry& geometry = file.geometry;
        make_directory(out_dir);

        // HOST SIDE
        BandPieces pieces;
        const std::vector<uint32_t> slot = case_slot_words(file, &pieces);
        const std::vector<Bytes> frames = case_frames(file, slot);
        write_frame_file(out_dir + "/frames.bin", frames);
        {
            HexWriter out(out_dir + "/slot.hex");
            out.comment("slot words of " + file.name);
            for (uint32_t word : slot) {
                out.value(word, 8);
                out.end_line();
            }
        }
        const LoadSummary load = summarize_loads(geometry, band_loads(geometry, pieces, file.layer_map), 4 * slot.size());

        // RENDER, PASS 0
        const PassInfo pass = PassInfo::from_descriptor(file.descriptor(), file.slot, 0);
        const DispatchResult dispatched = dispatch(slot, pass);
        const LaneConfig config = case_lane_config(file);
        if (dump) {
            HexWriter out(out_dir + "/bus.hex");
            out.comment("broadcast bus of pass 0, {lanes[7:0], kind[3:0], data[31:0]}");
            for (const BusWord& word : dispatched.bus) {
                out.value(static_cast<uint64_t>(word.lanes) << 36 | static_cast<uint64_t>(word.kind) << 32 | word.data, 11);
                out.end_line();
            }
        }

        const bool compare_masks = check && !file.malformed();
        Plane<uint8_t> reference;
        if (compare_masks) reference = reference_mask(geometry, file.polygons, file.layer_map);
        size_t mask_mismatches = 0;
        std::string first_mismatch;

        Image image;
        image.width = geometry.width;
        image.length = geometry.length;
        image.pixels.assign(static_cast<size_t>(geometry.width) * geometry.length, 0);

        for (int lane = 0; lane < kLanes; ++lane) {
            const std::vector<BusWord> words = lane_words(dispatched.bus, lane);
            LaneResult result = render_lane(lane, words, config, true);
            place_lane(image, result.output);

            if (compare_masks) {
                const Plane<uint8_t>& mask = result.scan.mask;
                for (int y = mask.first_row(); y < mask.end_row(); ++y)
                    for (int x = mask.first_column(); x < mask.end_column(); ++x)
                        if (mask(y, x) != reference(y, x)) {
                            if (mask_mismatches++ == 0)
                                first_mismatch = "lane " + std::to_string(lane) + " pixel (" + std::to_string(x) + ", " +
                                                 std::to_string(y) + ") is " + std::to_string(mask(y, x)) +
                                                 ", reference " + std::to_string(reference(y, x));
                        }
            }

            if (dump) {
                const std::string dir = out_dir + "/lane" + std::to_string(lane);
                make_directory(dir);
                {
                    HexWriter out(dir + "/bus.hex");
                    out.comment("lane " + std::to_string(lane) + " bus words of pass 0, {kind[3:0], data[31:0]}");
                    for (const BusWord& word : words) {
                        out.value(static_cast<uint64_t>(word.kind) << 32 | word.data, 9);
                        out.end_line();
                    }
                }
                write_plane(dir + "/mask.hex", "mask {group, layer, edge, inside}", result.scan.mask, 1,
                            [](uint8_t p) { return p; });
                write_plane(dir + "/s.hex", "distance {g, layer, inside, s[9:0]}", result.distance, 4,
                            [](const DistancePixel& p) {
                                return static_cast<uint64_t>(p.group) << 12 | static_cast<uint64_t>(p.layer) << 11 |
                                       static_cast<uint64_t>(p.inside) << 10 | p.s_bits();
                            });
                write_plane(dir + "/d2.hex", "winner {b, found, e, D2[11:0]}", result.distance, 4,
                            [](const DistancePixel& p) {
                                return static_cast<uint64_t>(p.winner_bit) << 14 | static_cast<uint64_t>(p.found) << 13 |
                                       static_cast<uint64_t>(p.winner_edge) << 12 | p.d2;
                            });
                write_plane(dir + "/v.hex", "profile value v", result.value, 2, [](uint8_t p) { return p; });
                write_plane(dir + "/u.hex", "vertical blur u", result.vertical, 3, [](uint16_t p) { return p; });
                HexWriter out(dir + "/out.hex");
                out.comment("lane FIFO words of pass 0, {tag[7:0], pixels[63:0]}");
                for (const LaneWord& word : result.words) {
                    out.value(word.tag, 2);
                    out.more(word.pixels, 16);
                    out.end_line();
                }
            }
        }

        // DIES
        for (int die = 0; die < file.dies; ++die) {
            const std::string stem = out_dir + "/die" + std::to_string(die);
            if (image_files) write_pgm(stem + ".pgm", image);
            if (lvds) {
                HexWriter out(stem + ".lvds.hex");
                for (uint64_t word : die_words(image, die, geometry.reduced_rate())) {
                    out.value(word, 14);
                    out.end_line();
                }
            }
        }

        // SUMMARY
        char line[512];
        std::string summary;
        std::snprintf(line, sizeof line, "case %s\nstripe %d x %d, W %d, bands %d, dies %d\n", file.name.c_str(),
                      geometry.width, geometry.length, geometry.lane_width(), geometry.bands(), file.dies);
        summary += line;
        std::snprintf(line, sizeof line, "slot %zu words, %zu frames\n", slot.size(), frames.size());
        summary += line;
        std::snprintf(line, sizeof line, "bank %d, two sets %s, layer map 0x%08X\n", file.bank, file.two_sets ? "on" : "off",
                      file.layer_map);
        summary += line;
        std::snprintf(line, sizeof line,
                      "band format %.3f byte per window pixel (worst band %d lane %d), %.3f (thinnest band %d "
                      "lane %d), %.3f over the stripe\n",
                      load.max_bytes_per_pixel, load.worst_byte_band, load.worst_byte_lane, load.min_bytes_per_pixel,
                      load.thinnest_byte_band, load.thinnest_byte_lane, load.mean_bytes_per_pixel);
        summary += line;
        std::snprintf(line, sizeof line, "crossings %.3f per window pixel (worst band %d lane %d)\n",
                      load.max_crossings_per_pixel, load.worst_crossing_band, load.worst_crossing_lane);
        summary += line;
        summary += dispatched.format_error ? "format error: " + dispatched.error + "\n" : "format error: none\n";
        if (!check)
            summary += "mask check: not run (--no-check)\n";
        else if (file.malformed())
            summary += "mask check: not run, the case has raw pieces or patches\n";
        else if (mask_mismatches)
            summary += "mask check: FAILED, " + std::to_string(mask_mismatches) + " pixels differ, first " + first_mismatch + "\n";
        else
            summary += "mask check: lane masks equal the whole-row reference\n";
        std::ofstream(out_dir + "/summary.txt") << summary;
        std::cout << summary;
        return mask_mismatches ? 1 : 0;
    } catch (const std::exception& error) {
        std::cerr << "d2db_case: " << error.what() << "\n";
        return 1;
    }
}

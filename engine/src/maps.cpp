#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <string>
#include <vector>

#include "model.h"

namespace doily {

namespace {

std::array<std::uint32_t, 256> crc_table() {
    std::array<std::uint32_t, 256> table{};
    for (std::uint32_t n = 0; n < 256; ++n) {
        std::uint32_t value = n;
        for (int bit = 0; bit < 8; ++bit)
            value = (value & 1) ? 0xedb88320u ^ (value >> 1) : value >> 1;
        table[n] = value;
    }
    return table;
}

std::uint32_t crc32(const std::string& data, std::size_t start) {
    static const std::array<std::uint32_t, 256> table = crc_table();
    std::uint32_t crc = 0xffffffffu;
    for (std::size_t i = start; i < data.size(); ++i)
        crc = table[(crc ^ static_cast<unsigned char>(data[i])) & 0xff] ^ (crc >> 8);
    return crc ^ 0xffffffffu;
}

std::uint32_t adler32(const std::string& data) {
    std::uint32_t low = 1, high = 0;
    for (unsigned char byte : data) {
        low = (low + byte) % 65521;
        high = (high + low) % 65521;
    }
    return (high << 16) | low;
}

void put_word(std::string& out, std::uint32_t value) {
    out += static_cast<char>(value >> 24);
    out += static_cast<char>(value >> 16);
    out += static_cast<char>(value >> 8);
    out += static_cast<char>(value);
}

void put_chunk(std::string& png, const char* type, const std::string& body) {
    put_word(png, static_cast<std::uint32_t>(body.size()));
    std::size_t start = png.size();
    png += type;
    png += body;
    put_word(png, crc32(png, start));
}

// blue through cyan and yellow to red
void ramp(double value, unsigned char* pixel) {
    static const double stops[][3] = {{0, 0, 96}, {0, 96, 255}, {0, 200, 200}, {255, 220, 0}, {200, 0, 0}};
    value = std::clamp(value, 0.0, 1.0) * 4.0;
    int low = std::min(3, static_cast<int>(value));
    double fraction = value - low;
    for (int channel = 0; channel < 3; ++channel)
        pixel[channel] = static_cast<unsigned char>(
            std::lround(stops[low][channel] + fraction * (stops[low + 1][channel] - stops[low][channel])));
}

std::string picture(const TileMap& tiles, double scale_mv) {
    int pixel = std::max(1, 400 / std::max(1, std::max(tiles.columns, tiles.rows)));
    int width = tiles.columns * pixel, height = tiles.rows * pixel;
    std::vector<unsigned char> rgb(static_cast<std::size_t>(width) * height * 3);
    for (int y = 0; y < height; ++y) {
        int row = tiles.rows - 1 - y / pixel;
        for (int x = 0; x < width; ++x) {
            int column = x / pixel;
            double value = tiles.worst_mv[static_cast<std::size_t>(row) * tiles.columns + column];
            ramp(scale_mv > 0.0 ? value / scale_mv : 0.0, &rgb[(static_cast<std::size_t>(y) * width + x) * 3]);
        }
    }
    return encode_png(width, height, rgb);
}

std::int64_t center(std::int64_t low, std::int64_t high) {
    return low + (high - low) / 2;
}

}  // namespace

std::string encode_png(int width, int height, const std::vector<unsigned char>& rgb) {
    std::string raw;
    raw.reserve(static_cast<std::size_t>(height) * (1 + 3 * width));
    for (int y = 0; y < height; ++y) {
        raw += '\0';
        raw.append(reinterpret_cast<const char*>(&rgb[static_cast<std::size_t>(y) * width * 3]),
                   static_cast<std::size_t>(width) * 3);
    }

    std::string stream;
    stream += static_cast<char>(0x78);
    stream += static_cast<char>(0x01);
    std::size_t offset = 0;
    do {
        std::size_t length = std::min<std::size_t>(65535, raw.size() - offset);
        bool last = offset + length == raw.size();
        stream += static_cast<char>(last ? 1 : 0);
        stream += static_cast<char>(length & 0xff);
        stream += static_cast<char>(length >> 8);
        stream += static_cast<char>(~length & 0xff);
        stream += static_cast<char>((~length >> 8) & 0xff);
        stream.append(raw, offset, length);
        offset += length;
    } while (offset < raw.size());
    put_word(stream, adler32(raw));

    std::string header;
    put_word(header, static_cast<std::uint32_t>(width));
    put_word(header, static_cast<std::uint32_t>(height));
    header += static_cast<char>(8);
    header += static_cast<char>(2);
    header += std::string(3, '\0');

    std::string png = "\x89PNG\r\n\x1a\n";
    put_chunk(png, "IHDR", header);
    put_chunk(png, "IDAT", stream);
    put_chunk(png, "IEND", "");
    return png;
}

TileMap drop_tiles(const Export& data, const SolvedNet& solved) {
    TileMap tiles;
    const Box& die = data.grid.die;
    int dbu = data.dbu > 0 ? data.dbu : 1000;
    tiles.size = 2 * static_cast<std::int64_t>(dbu);
    tiles.columns = static_cast<int>(std::max<std::int64_t>(1, (die.width() + tiles.size - 1) / tiles.size));
    tiles.rows = static_cast<int>(std::max<std::int64_t>(1, (die.height() + tiles.size - 1) / tiles.size));
    tiles.worst_mv.assign(static_cast<std::size_t>(tiles.columns) * tiles.rows, 0.0);

    auto record = [&](std::int64_t x, std::int64_t y, double millivolts) {
        int column = static_cast<int>(std::clamp<std::int64_t>((x - die.x1) / tiles.size, 0, tiles.columns - 1));
        int row = static_cast<int>(std::clamp<std::int64_t>((y - die.y1) / tiles.size, 0, tiles.rows - 1));
        double& worst = tiles.worst_mv[static_cast<std::size_t>(row) * tiles.columns + column];
        worst = std::max(worst, millivolts);
    };
    for (std::size_t node = 0; node < solved.model.nodes.size() && node < solved.node_drop.size(); ++node)
        record(solved.model.nodes[node].x, solved.model.nodes[node].y, 1000.0 * solved.node_drop[node]);
    for (std::size_t instance = 0; instance < solved.instance_mv.size(); ++instance) {
        if (std::isnan(solved.instance_mv[instance]))
            continue;
        const Box& box = data.loads.instances[instance].box;
        record(center(box.x1, box.x2), center(box.y1, box.y2), solved.instance_mv[instance]);
    }
    return tiles;
}

void write_drop_maps(const std::string& folder, const std::string& suffix, const Export& data,
                     const std::map<std::string, SolvedNet>& nets) {
    write_drop_maps(folder, suffix, data, nets, {});
}

void write_drop_maps(const std::string& folder, const std::string& suffix, const Export& data,
                     const std::map<std::string, SolvedNet>& nets, const std::map<std::string, double>& scale_mv) {
    std::string prefix = folder.empty() || folder.back() == '/' ? folder : folder + "/";
    int dbu = data.dbu;

    std::string drops = format_header("doily-drop", dbu);
    for (const auto& [name, solved] : nets)
        for (std::size_t instance = 0; instance < solved.instance_mv.size(); ++instance) {
            double millivolts = solved.instance_mv[instance];
            if (std::isnan(millivolts))
                continue;
            const Instance& item = data.loads.instances[instance];
            drops += "instance\t" + item.name + "\t" + name + "\t" + std::to_string(center(item.box.x1, item.box.x2)) +
                     "\t" + std::to_string(center(item.box.y1, item.box.y2)) + "\t" + format_real(millivolts) + "\n";
        }

    std::string tiles_text = format_header("doily-tiles", dbu);
    std::map<std::string, std::string> pictures;
    for (const auto& [name, solved] : nets) {
        TileMap tiles = drop_tiles(data, solved);
        const Box& die = data.grid.die;
        for (int row = 0; row < tiles.rows; ++row)
            for (int column = 0; column < tiles.columns; ++column) {
                std::int64_t x1 = die.x1 + column * tiles.size, y1 = die.y1 + row * tiles.size;
                std::int64_t x2 = std::min(die.x2, x1 + tiles.size), y2 = std::min(die.y2, y1 + tiles.size);
                tiles_text += "tile\t" + name + "\t" + std::to_string(column) + "\t" + std::to_string(row) + "\t" +
                              std::to_string(x1) + "\t" + std::to_string(y1) + "\t" + std::to_string(x2) + "\t" +
                              std::to_string(y2) + "\t" +
                              format_real(tiles.worst_mv[static_cast<std::size_t>(row) * tiles.columns + column]) +
                              "\n";
            }

        double scale = 0.0;
        auto found = scale_mv.find(name);
        if (found != scale_mv.end())
            scale = found->second;
        if (scale <= 0.0)
            scale = *std::max_element(tiles.worst_mv.begin(), tiles.worst_mv.end());
        pictures[name] = picture(tiles, scale);
    }

    write_file_atomic(prefix + "drop_" + suffix + ".tsv", drops);
    write_file_atomic(prefix + "tiles_" + suffix + ".tsv", tiles_text);
    for (const auto& [name, png] : pictures)
        write_file_atomic(prefix + "drop_" + suffix + "_" + name + ".png", png);
}

}  // namespace doily

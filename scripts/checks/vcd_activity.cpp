#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fcntl.h>
#include <string>
#include <string_view>
#include <sys/mman.h>
#include <sys/stat.h>
#include <unistd.h>
#include <fstream>
#include <unordered_map>
#include <unordered_set>
#include <vector>

namespace {

struct Pin {
    char value = 'u';
    int64_t since = 0;
    int64_t high = 0;
    int64_t unknown = 0;
    int64_t toggles = 0;
};

[[noreturn]] void fail(const std::string &text)
{
    std::fprintf(stderr, "vcd_activity: %s\n", text.c_str());
    std::exit(1);
}

std::vector<std::string_view> words_of(std::string_view line)
{
    std::vector<std::string_view> words;
    size_t at = 0;
    while (at < line.size()) {
        while (at < line.size() && (line[at] == ' ' || line[at] == '\t' || line[at] == '\r'))
            at++;
        size_t end = at;
        while (end < line.size() && line[end] != ' ' && line[end] != '\t' && line[end] != '\r')
            end++;
        if (end > at)
            words.push_back(line.substr(at, end - at));
        at = end;
    }
    return words;
}

// Variable codes are read as numbers in bijective base 94, lowest digit
// first, so that every code has its own number and codes written in order
// stay small.
size_t code_number(std::string_view code)
{
    size_t number = 0;
    size_t scale = 1;
    for (char character : code) {
        number += static_cast<size_t>(static_cast<unsigned char>(character) - 32) * scale;
        scale *= 94;
    }
    return number - 1;
}

// Names take the form of the timing network's: a bracket that is part of a
// name, not a bus index, is escaped, and nothing else is.
std::string escaped(std::string_view name)
{
    std::string text;
    for (char character : name) {
        if (character == '[' || character == ']')
            text += '\\';
        text += character;
    }
    return text;
}

}  // namespace

int main(int argc, char **argv)
{
    if (argc < 4)
        fail("usage: vcd_activity DUMP OUTPUT [--prune SCOPE]... SCOPE...");
    const char *dump_path = argv[1];
    const char *output_path = argv[2];

    // Scope names may hold dots of their own, as a flattened netlist's
    // instances do, so only the scopes given here are split at dots.
    auto split_scope = [](const std::string &scope) {
        std::vector<std::string> names;
        size_t from = 0;
        for (size_t dot = scope.find('.'); dot != std::string::npos; dot = scope.find('.', from)) {
            names.push_back(scope.substr(from, dot - from));
            from = dot + 1;
        }
        names.push_back(scope.substr(from));
        return names;
    };

    // A pruned scope keeps its own variables, the pins of a hardened block,
    // and loses everything in the scopes below it.
    // A block's netlist is flat, so its scope also holds every net inside
    // it. With --ports, a pruned scope keeps only the block's ports, since
    // its inner nets share names with the top's and would be read as the
    // top's own.
    std::vector<std::vector<std::string>> scopes;
    std::vector<std::vector<std::string>> pruned;
    std::unordered_set<std::string> ports;
    bool ports_given = false;
    for (int index = 3; index < argc; index++) {
        std::string word = argv[index];
        if (word == "--prune") {
            if (++index == argc)
                fail("--prune needs a scope");
            pruned.push_back(split_scope(argv[index]));
        } else if (word == "--ports") {
            if (++index == argc)
                fail("--ports needs a file");
            std::ifstream list(argv[index]);
            if (!list)
                fail(std::string("cannot read ") + argv[index]);
            for (std::string port; list >> port;)
                ports.insert(port);
            if (ports.empty())
                fail(std::string("no port in ") + argv[index]);
            ports_given = true;
        } else {
            scopes.push_back(split_scope(word));
        }
    }
    if (scopes.empty())
        fail("no scope given");

    int file = open(dump_path, O_RDONLY);
    struct stat status;
    if (file < 0 || fstat(file, &status) != 0)
        fail(std::string("cannot read ") + dump_path);
    size_t size = status.st_size;
    const char *text = static_cast<const char *>(mmap(nullptr, size, PROT_READ, MAP_PRIVATE, file, 0));
    if (text == MAP_FAILED)
        fail(std::string("cannot map ") + dump_path);
    madvise(const_cast<char *>(text), size, MADV_SEQUENTIAL);

    // DEFINITIONS
    // Each pin below a scope gets a key, its path below the scope, and each
    // instance and key a slot.
    std::vector<std::string> keys;
    std::unordered_map<std::string, int> key_index;
    std::vector<std::vector<std::pair<int, int>>> targets_by_code;  // (position, key * scopes + owner)
    std::vector<int> widths;
    std::vector<std::string> stack;
    std::string timescale;
    size_t at = 0;
    bool defined = false;
    while (at < size && !defined) {
        size_t end = at;
        while (end < size && text[end] != '\n')
            end++;
        std::vector<std::string_view> words = words_of(std::string_view(text + at, end - at));
        at = end + 1;
        if (words.empty())
            continue;
        if (words[0] == "$scope" && words.size() >= 3) {
            stack.emplace_back(words[2]);
        } else if (words[0] == "$upscope") {
            if (stack.empty())
                fail("unbalanced $upscope");
            stack.pop_back();
        } else if (words[0] == "$var" && words.size() >= 5) {
            bool below_pruned = false;
            bool at_pruned = false;
            for (const std::vector<std::string> &scope : pruned) {
                bool inside = stack.size() >= scope.size() && std::equal(scope.begin(), scope.end(), stack.begin());
                below_pruned |= inside && stack.size() > scope.size();
                at_pruned |= inside && stack.size() == scope.size();
            }
            if (below_pruned)
                continue;
            if (at_pruned && ports_given && !ports.count(std::string(words[4])))
                continue;
            int owner = -1;
            std::string below;
            for (size_t index = 0; index < scopes.size() && owner < 0; index++) {
                const std::vector<std::string> &scope = scopes[index];
                if (stack.size() >= scope.size() && std::equal(scope.begin(), scope.end(), stack.begin())) {
                    owner = static_cast<int>(index);
                    for (size_t level = scope.size(); level < stack.size(); level++)
                        below += (level == scope.size() ? "" : "\x1f") + stack[level];
                }
            }
            if (owner < 0)
                continue;
            int width = std::stoi(std::string(words[2]));
            size_t code = code_number(words[3]);
            if (code > (size_t(1) << 28))
                fail("variable code out of range: " + std::string(words[3]));
            if (code >= targets_by_code.size()) {
                targets_by_code.resize(code + 1);
                widths.resize(code + 1);
            }
            std::string name(words[4]);
            std::vector<std::pair<int, std::string>> bits;
            if (width == 1) {
                bits.emplace_back(0, name);
            } else {
                if (words.size() < 6 || words[5].front() != '[')
                    fail("no range for the vector " + name);
                std::string range(words[5].substr(1, words[5].size() - 2));
                int high = std::stoi(range.substr(0, range.find(':')));
                int low = std::stoi(range.substr(range.find(':') + 1));
                int step = high >= low ? -1 : 1;
                int position = 0;
                for (int bit = high;; bit += step) {
                    bits.emplace_back(position++, name + "[" + std::to_string(bit) + "]");
                    if (bit == low)
                        break;
                }
            }
            widths[code] = width;
            for (auto &[position, pin] : bits) {
                std::string key = below.empty() ? pin : below + "\n" + pin;
                auto found = key_index.find(key);
                int index;
                if (found == key_index.end()) {
                    index = static_cast<int>(keys.size());
                    key_index.emplace(key, index);
                    keys.push_back(key);
                } else {
                    index = found->second;
                }
                targets_by_code[code].emplace_back(position, index * static_cast<int>(scopes.size()) + owner);
            }
        } else if (words[0] == "$timescale") {
            for (size_t index = 1; index < words.size() && words[index] != "$end"; index++)
                timescale += words[index];
        } else if (words[0] == "$enddefinitions") {
            defined = true;
        }
    }
    if (!defined)
        fail("no $enddefinitions");
    size_t unit = timescale.find_first_not_of("0123456789");
    if (timescale.empty() || unit == 0 || unit == std::string::npos)
        fail("no timescale on the $timescale line");
    if (keys.empty())
        fail("none of the scopes is in the dump");

    // VALUE CHANGES
    // A change to x or z stops the count of high time and toggles until the
    // pin is 0 or 1 again.
    std::vector<Pin> pins(keys.size() * scopes.size());
    int64_t time = 0;
    int64_t start = -1;
    auto apply = [&](int slot, char level) {
        Pin &pin = pins[slot];
        if (pin.value == level)
            return;
        if (pin.value == '1') {
            pin.high += time - pin.since;
            if (level == '0')
                pin.toggles++;
        } else if (pin.value == '0') {
            if (level == '1')
                pin.toggles++;
        } else if (pin.value != 'u') {
            pin.unknown += time - pin.since;
        }
        pin.value = level;
        pin.since = time;
    };
    while (at < size) {
        size_t end = at;
        while (end < size && text[end] != '\n')
            end++;
        std::string_view line(text + at, end - at);
        at = end + 1;
        if (!line.empty() && line.back() == '\r')
            line.remove_suffix(1);
        if (line.empty())
            continue;
        char first = line[0];
        if (first == '#') {
            time = 0;
            for (char digit : line.substr(1))
                time = time * 10 + (digit - '0');
            if (start < 0)
                start = time;
        } else if (first == '0' || first == '1' || first == 'x' || first == 'z' || first == 'X' || first == 'Z') {
            size_t code = code_number(line.substr(1));
            if (code >= targets_by_code.size())
                continue;
            char level = static_cast<char>(std::tolower(first));
            for (auto &[position, slot] : targets_by_code[code])
                apply(slot, level);
        } else if (first == 'b' || first == 'B') {
            size_t space = line.find(' ');
            if (space == std::string_view::npos)
                fail("bad vector change at time " + std::to_string(time));
            size_t code = code_number(line.substr(space + 1));
            if (code >= targets_by_code.size() || targets_by_code[code].empty())
                continue;
            std::string bits(line.substr(1, space - 1));
            for (char &bit : bits)
                bit = static_cast<char>(std::tolower(bit));
            int width = widths[code];
            char fill = (bits[0] == 'x' || bits[0] == 'z') ? bits[0] : '0';
            if (static_cast<int>(bits.size()) < width)
                bits.insert(0, width - bits.size(), fill);
            for (auto &[position, slot] : targets_by_code[code])
                apply(slot, bits[position]);
        }
    }
    int64_t end_time = time;
    if (start < 0 || end_time <= start)
        fail("no window in the dump");
    for (Pin &pin : pins) {
        if (pin.value == '1')
            pin.high += end_time - pin.since;
        else if (pin.value != '0')
            pin.unknown += end_time - pin.since;
    }

    // SAIF
    // Toggles and the time at each level are summed over the instances, and
    // the duration is the window times the instance count. Cell power is
    // linear in each pin's toggle rate, so the block's power on this file,
    // times the count, is the power of all instances together. Keys are
    // sorted by their scope path, so that each instance of the block's
    // hierarchy is written once, with its pins.
    int64_t window = end_time - start;
    int64_t duration = window * static_cast<int64_t>(scopes.size());
    std::vector<int> order(keys.size());
    for (size_t index = 0; index < keys.size(); index++)
        order[index] = static_cast<int>(index);
    auto split = [&](int key) {
        const std::string &full = keys[key];
        size_t cut = full.rfind('\n');
        std::vector<std::string> path;
        if (cut != std::string::npos) {
            std::string below = full.substr(0, cut);
            size_t from = 0;
            for (size_t dot = below.find('\x1f'); dot != std::string::npos; dot = below.find('\x1f', from)) {
                path.push_back(below.substr(from, dot - from));
                from = dot + 1;
            }
            path.push_back(below.substr(from));
        }
        return std::make_pair(path, cut == std::string::npos ? full : full.substr(cut + 1));
    };
    std::vector<std::pair<std::vector<std::string>, std::string>> names(keys.size());
    for (size_t index = 0; index < keys.size(); index++)
        names[index] = split(static_cast<int>(index));
    std::sort(order.begin(), order.end(), [&](int a, int b) { return names[a] < names[b]; });

    FILE *saif = std::fopen(output_path, "w");
    if (!saif)
        fail(std::string("cannot write ") + output_path);
    std::fprintf(saif, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n"
                       "(DIVIDER / )\n(TIMESCALE %s %s)\n(DURATION %lld)\n(INSTANCE block\n",
                 timescale.substr(0, unit).c_str(), timescale.substr(unit).c_str(), static_cast<long long>(duration));
    std::vector<std::string> open_path;
    bool net_open = false;
    int unknown_pins = 0;
    for (int key : order) {
        const auto &[path, pin_name] = names[key];
        if (path != open_path) {
            if (net_open)
                std::fprintf(saif, ")\n");
            net_open = false;
            size_t common = 0;
            while (common < open_path.size() && common < path.size() && open_path[common] == path[common])
                common++;
            while (open_path.size() > common) {
                std::fprintf(saif, ")\n");
                open_path.pop_back();
            }
            while (open_path.size() < path.size()) {
                open_path.push_back(path[open_path.size()]);
                std::fprintf(saif, "(INSTANCE %s\n", escaped(open_path.back()).c_str());
            }
        }
        if (!net_open)
            std::fprintf(saif, "(NET\n");
        net_open = true;
        int64_t high = 0, unknown = 0, toggles = 0;
        for (size_t owner = 0; owner < scopes.size(); owner++) {
            const Pin &pin = pins[key * scopes.size() + owner];
            high += pin.high;
            unknown += pin.unknown;
            toggles += pin.toggles;
        }
        unknown_pins += unknown > 0;
        std::fprintf(saif, "  (%s (T0 %lld) (T1 %lld) (TX %lld) (TC %lld) (IG 0))\n", escaped(pin_name).c_str(),
                     static_cast<long long>(duration - high - unknown), static_cast<long long>(high),
                     static_cast<long long>(unknown), static_cast<long long>(toggles));
    }
    if (net_open)
        std::fprintf(saif, ")\n");
    for (; !open_path.empty(); open_path.pop_back())
        std::fprintf(saif, ")\n");
    std::fprintf(saif, ")\n)\n");
    std::fclose(saif);
    std::printf("%s: %zu pins of %zu instances over %lld x %s from %lld, %d pins unknown for part of the window\n",
                output_path, keys.size(), scopes.size(), static_cast<long long>(window), timescale.c_str(),
                static_cast<long long>(start), unknown_pins);
    return 0;
}

#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "eth.h"
#include "rgmii.h"

namespace tb {

// PACKET KINDS
enum Kind : uint8_t {
    KIND_MESSAGE = 1,
    KIND_IQ = 2,
    KIND_STATS = 3,
    KIND_STATUS = 4,
    KIND_REPLY = 5,
    KIND_COMMAND = 6,
};

struct RegOp {
    bool write = false;
    uint16_t addr = 0;
    uint32_t data = 0;
};

struct OpResult {
    uint8_t result = 0;    // 0 ok, 1 bus error, 2 not executed
    bool write = false;
    uint16_t addr = 0;
    uint32_t data = 0;
};

struct Header {
    uint8_t kind = 0, version = 0, part = 0;
    uint32_t sequence = 0, pulse = 0, pairs = 0;
};

struct Reply {
    Header header;
    uint32_t session = 0, sequence = 0;
    bool repeat = false, error = false;
    std::vector<OpResult> ops;
};

struct StatusPacket {
    Header header;
    uint32_t status = 0, events = 0, cause = 0, commands = 0, rx_errors = 0;
    uint32_t span_pairs = 0, span_info = 0;
};

struct StatsPacket {
    Header header;
    uint32_t head[4] = {0, 0, 0, 0};
    std::vector<uint32_t> words;   // 256 stream words
};

Bytes command_payload(uint32_t session, uint32_t sequence, const std::vector<RegOp> &ops);
bool parse_header(const Bytes &payload, Header &h, std::string &error);
bool parse_reply(const Bytes &payload, Reply &r, std::string &error);
bool parse_status(const Bytes &payload, StatusPacket &s, std::string &error);
bool parse_stats(const Bytes &payload, StatsPacket &s, std::string &error);

// The host end of the link: sends ARP and register commands and checks and
// sorts every frame the device sends. Faults found in a frame are kept in
// faults with the time they were seen.
class HostModel {
public:
    HostModel();

    Mac host_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x99}};
    uint32_t host_ip = 0xC0A80A01;
    uint16_t host_port = 5000;
    Mac device_mac{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
    uint32_t device_ip = 0xC0A80A02;
    uint16_t device_port = 5000;
    Mac export_mac{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};   // HOST_MAC register

    RgmiiSender sender;
    RgmiiReceiver receiver;

    // commands
    uint32_t session = 0x51A70001;
    uint32_t next_sequence = 1;
    Bytes make_command(uint32_t sequence, const std::vector<RegOp> &ops) const;
    void send_command(uint32_t sequence, const std::vector<RegOp> &ops, bool bad_fcs = false);
    void send_arp_request();

    // Decodes and checks every frame the receiver holds. now is for fault text.
    void poll(const std::string &now);

    std::deque<Reply> replies;
    std::deque<StatusPacket> status;
    std::deque<StatsPacket> stats;
    std::deque<Decoded> arp_replies;
    std::vector<std::string> faults;
    std::map<uint8_t, uint32_t> next_kind_sequence;
    std::map<uint8_t, uint64_t> kind_count;
    uint64_t frames = 0;
    bool allow_sequence_gaps = false;   // set while a scenario expects losses
    int bad_fcs_allowed = 0;            // frames that a reset may cut
    int bad_fcs_seen = 0;

private:
    void fault(const std::string &now, const std::string &text);
};

}  // namespace tb

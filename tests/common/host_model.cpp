#include "host_model.h"

#include <cstdio>

namespace tb {

Bytes command_payload(uint32_t session, uint32_t sequence, const std::vector<RegOp> &ops) {
    Bytes p;
    p.push_back(KIND_COMMAND);
    p.push_back(1);
    put16(p, uint16_t(ops.size()));
    put32(p, session);
    put32(p, sequence);
    for (const RegOp &op : ops) {
        put32(p, (op.write ? 0x10000u : 0u) | op.addr);
        put32(p, op.write ? op.data : 0u);
    }
    return p;
}

bool parse_header(const Bytes &payload, Header &h, std::string &error) {
    if (payload.size() < 16) {
        error = "payload shorter than the common header";
        return false;
    }
    h.kind = payload[0];
    h.version = payload[1];
    h.part = payload[2];
    h.sequence = get32(&payload[4]);
    h.pulse = get32(&payload[8]);
    h.pairs = get32(&payload[12]);
    if (h.version != 1) {
        error = "version " + std::to_string(h.version);
        return false;
    }
    if (payload[3] != 0) {
        error = "reserved header byte set";
        return false;
    }
    return true;
}

bool parse_reply(const Bytes &payload, Reply &r, std::string &error) {
    if (!parse_header(payload, r.header, error)) return false;
    if (payload.size() < 28) {
        error = "reply shorter than 28 bytes";
        return false;
    }
    r.session = get32(&payload[16]);
    r.sequence = get32(&payload[20]);
    r.repeat = payload[24] & 1;
    r.error = payload[24] & 2;
    size_t count = get16(&payload[26]);
    if (count < 1 || count > 8 || payload.size() != 28 + 8 * count) {
        error = "reply of " + std::to_string(payload.size()) + " bytes for " +
                std::to_string(count) + " operations";
        return false;
    }
    for (size_t k = 0; k < count; ++k) {
        uint32_t word = get32(&payload[28 + 8 * k]);
        OpResult o;
        o.result = uint8_t(word >> 24);
        o.write = (word >> 16) & 1;
        o.addr = uint16_t(word);
        o.data = get32(&payload[32 + 8 * k]);
        r.ops.push_back(o);
    }
    return true;
}

bool parse_status(const Bytes &payload, StatusPacket &s, std::string &error) {
    if (!parse_header(payload, s.header, error)) return false;
    if (payload.size() != 44) {
        error = "status payload of " + std::to_string(payload.size()) + " bytes";
        return false;
    }
    s.status = get32(&payload[16]);
    s.events = get32(&payload[20]);
    s.cause = get32(&payload[24]);
    s.commands = get32(&payload[28]);
    s.rx_errors = get32(&payload[32]);
    s.span_pairs = get32(&payload[36]);
    s.span_info = get32(&payload[40]);
    return true;
}

bool parse_stats(const Bytes &payload, StatsPacket &s, std::string &error) {
    if (!parse_header(payload, s.header, error)) return false;
    if (payload.size() != 1056) {
        error = "statistics payload of " + std::to_string(payload.size()) + " bytes";
        return false;
    }
    if (s.header.part > 3) {
        error = "statistics part " + std::to_string(s.header.part);
        return false;
    }
    for (int i = 0; i < 4; ++i) s.head[i] = get32(&payload[16 + 4 * i]);
    s.words.resize(256);
    for (int i = 0; i < 256; ++i) s.words[i] = get32(&payload[32 + 4 * i]);
    return true;
}

HostModel::HostModel() {}

Bytes HostModel::make_command(uint32_t sequence, const std::vector<RegOp> &ops) const {
    return udp_frame(device_mac, host_mac, host_ip, device_ip, host_port, device_port,
                     command_payload(session, sequence, ops));
}

void HostModel::send_command(uint32_t sequence, const std::vector<RegOp> &ops, bool bad_fcs) {
    Bytes frame = make_command(sequence, ops);
    if (bad_fcs) frame.back() ^= 0x5A;
    sender.send(frame);
}

void HostModel::send_arp_request() { sender.send(arp_request(host_mac, host_ip, device_ip)); }

void HostModel::fault(const std::string &now, const std::string &text) {
    faults.push_back(now + ": " + text);
}

void HostModel::poll(const std::string &now) {
    for (const std::string &f : receiver.faults) fault(now, "link: " + f);
    receiver.faults.clear();

    while (!receiver.frames.empty()) {
        Bytes frame = receiver.frames.front();
        receiver.frames.pop_front();
        ++frames;
        Decoded d = decode_frame(frame);
        if (!d.error.empty()) {
            if (d.error == "bad FCS" && bad_fcs_allowed > 0) {
                --bad_fcs_allowed;
                ++bad_fcs_seen;
                continue;
            }
            fault(now, "frame " + std::to_string(frames) + ": " + d.error);
            continue;
        }
        if (frame.size() > 1518) fault(now, "frame longer than 1518 bytes");
        if (d.src != device_mac) fault(now, "source MAC " + mac_text(d.src));

        // ARP
        if (d.arp) {
            if (d.arp_op != 2 || d.arp_sender_mac != device_mac || d.arp_sender_ip != device_ip ||
                d.arp_target_mac != host_mac || d.arp_target_ip != host_ip || d.dst != host_mac)
                fault(now, "ARP reply fields");
            arp_replies.push_back(d);
            continue;
        }
        if (!d.udp) {
            fault(now, "frame of type " + std::to_string(d.type) + " that is not UDP");
            continue;
        }

        // IPv4 and UDP header fields the device always sends
        const uint8_t *ip = &frame[14];
        if (ip[0] != 0x45 || ip[1] != 0 || get16(ip + 4) != 0 || get16(ip + 6) != 0x4000 ||
            ip[8] != 64)
            fault(now, "IPv4 header fields");
        if (get16(ip + 26) != 0) fault(now, "UDP checksum not sent as 0");
        if (d.ip_src != device_ip || d.src_port != device_port) fault(now, "source IP or port");

        Header h;
        std::string error;
        if (!parse_header(d.payload, h, error)) {
            fault(now, "header: " + error);
            continue;
        }

        // destination by kind
        bool to_command_source = h.kind == KIND_REPLY;
        Mac want_mac = to_command_source ? host_mac : export_mac;
        if (d.dst != want_mac || d.ip_dst != host_ip || d.dst_port != host_port)
            fault(now, "destination of kind " + std::to_string(h.kind));

        // one sequence per kind, from 0 after an eth_tx reset
        auto seen = next_kind_sequence.find(h.kind);
        if (seen == next_kind_sequence.end() && h.sequence != 0 && !allow_sequence_gaps)
            fault(now, "first packet of kind " + std::to_string(h.kind) + " has sequence " +
                           std::to_string(h.sequence));
        if (seen != next_kind_sequence.end() && h.sequence != seen->second && !allow_sequence_gaps)
            fault(now, "kind " + std::to_string(h.kind) + " sequence " +
                           std::to_string(h.sequence) + ", expected " + std::to_string(seen->second));
        next_kind_sequence[h.kind] = h.sequence + 1;
        ++kind_count[h.kind];

        switch (h.kind) {
        case KIND_REPLY: {
            Reply r;
            if (!parse_reply(d.payload, r, error))
                fault(now, "reply: " + error);
            else
                replies.push_back(r);
            break;
        }
        case KIND_STATUS: {
            StatusPacket s;
            if (!parse_status(d.payload, s, error))
                fault(now, "status: " + error);
            else
                status.push_back(s);
            break;
        }
        case KIND_STATS: {
            StatsPacket s;
            if (!parse_stats(d.payload, s, error))
                fault(now, "statistics: " + error);
            else
                stats.push_back(s);
            break;
        }
        default:
            fault(now, "unexpected packet kind " + std::to_string(h.kind));
        }
    }
}

}  // namespace tb

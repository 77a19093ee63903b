// Event id table

#ifndef SCHED_ID_TABLE_H
#define SCHED_ID_TABLE_H

#include <cstdint>
#include <vector>

namespace sched {

class IdTable {
public:
    static constexpr uint32_t kEmpty = 0xffffffffu;

    IdTable() { resize(1u << 16); }

    uint32_t find(uint64_t key) const
    {
        for (size_t i = home(key);; i = (i + 1) & mask_) {
            if (values_[i] == kEmpty)
                return kEmpty;
            if (keys_[i] == key)
                return values_[i];
        }
    }

    void insert(uint64_t key, uint32_t value)
    {
        if (2 * (size_ + 1) > values_.size())
            resize(2 * values_.size());
        place(key, value);
        size_++;
    }

    void erase(uint64_t key)
    {
        size_t hole = home(key);
        for (;; hole = (hole + 1) & mask_) {
            if (values_[hole] == kEmpty)
                return;
            if (keys_[hole] == key)
                break;
        }

        // Shift later members of the probe run back, so no tombstone is needed
        for (size_t next = (hole + 1) & mask_; values_[next] != kEmpty; next = (next + 1) & mask_) {
            size_t start = home(keys_[next]);
            bool stays = hole <= next ? (hole < start && start <= next) : (hole < start || start <= next);
            if (stays)
                continue;
            keys_[hole] = keys_[next];
            values_[hole] = values_[next];
            hole = next;
        }
        values_[hole] = kEmpty;
        size_--;
    }

    size_t size() const { return size_; }

private:
    size_t home(uint64_t key) const
    {
        key ^= key >> 30;
        key *= 0xbf58476d1ce4e5b9ull;
        key ^= key >> 27;
        key *= 0x94d049bb133111ebull;
        key ^= key >> 31;
        return size_t(key) & mask_;
    }

    void place(uint64_t key, uint32_t value)
    {
        size_t i = home(key);
        while (values_[i] != kEmpty)
            i = (i + 1) & mask_;
        keys_[i] = key;
        values_[i] = value;
    }

    void resize(size_t capacity)
    {
        std::vector<uint64_t> keys(capacity);
        std::vector<uint32_t> values(capacity, kEmpty);
        keys.swap(keys_);
        values.swap(values_);
        mask_ = capacity - 1;
        for (size_t i = 0; i < values.size(); i++)
            if (values[i] != kEmpty)
                place(keys[i], values[i]);
    }

    std::vector<uint64_t> keys_;
    std::vector<uint32_t> values_;
    size_t mask_ = 0;
    size_t size_ = 0;
};

}  // namespace sched

#endif

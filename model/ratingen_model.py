# ============================================================================
# ratingen_model.py
# Chip model from tuner bytes to host packets
# ============================================================================

import numpy as np

import back_end
import front_end
import host
import link
import registers as reg

STATIONS = 8
DEFAULT_TAPS = 49
# A station's symbols must complete at least this many frames apart, so that
# its previous job has surely ended and no symbol is discarded.
JOB_GUARD_FRAMES = 800


class TimingDependent(RuntimeError):
    pass


def default_coefficients(taps):
    import env_coeffs
    coefs, _, _ = env_coeffs.design(taps)
    return coefs


class Result:
    pass


class Chip:
    def __init__(self, taps=DEFAULT_TAPS, coef_reset=None, room=None, cleared=0):
        self.taps = taps
        self.cleared = cleared
        self.delay = (taps - 1) // 2
        self.coef_reset = list(coef_reset) if coef_reset is not None else default_coefficients(taps)
        self.room = room

    def run(self, words, keep_trace=False):
        received = link.Receiver(self.room).run(words)
        frames = received.frames
        count = len(frames)

        regs = reg.Registers(self.coef_reset)
        recovery = front_end.CarrierRecovery()

        x_i = np.zeros((count, STATIONS), dtype=np.int64)
        x_q = np.zeros((count, STATIONS), dtype=np.int64)
        theta18 = np.zeros((count, STATIONS), dtype=np.int64)
        envelope = np.zeros((count, STATIONS), dtype=np.int64)
        enable = np.zeros((count, STATIONS), dtype=bool)
        regen = np.zeros((count, STATIONS), dtype=bool)
        error = np.zeros((count, STATIONS), dtype=np.int64)
        magnitude = np.zeros((count, STATIONS), dtype=np.int64)
        coef_index = np.zeros(count, dtype=np.int64)
        coef_sets = []
        coef_lookup = {}
        agc = []
        lock = []
        be_regs = []
        host_ctrl = []
        sym_values = []
        sym_events = [[] for _ in range(STATIONS)]

        # Front half, frame by frame
        for frame, (samples, packet) in enumerate(frames):
            nco_loads, sym_loads = set(), set()
            if packet is not None:
                nco_loads, sym_loads = regs.apply(packet)
            for station in sym_loads:
                sym_events[station].append(frame)
            key = tuple(regs.coef)
            if key not in coef_lookup:
                coef_lookup[key] = len(coef_sets)
                coef_sets.append(key)
            coef_index[frame] = coef_lookup[key]
            be_regs.append(tuple(regs.be_reg))
            host_ctrl.append(regs.host_ctrl)
            sym_values.append(tuple(regs.sym_pos))

            x_i[frame] = [sample[0] for sample in samples]
            x_q[frame] = [sample[1] for sample in samples]
            records = recovery.job(samples, regs, nco_loads)
            theta18[frame] = [record[0] for record in records]
            envelope[frame] = [record[1] for record in records]
            enable[frame] = [record[2] for record in records]
            error[frame] = [record[3] for record in records]
            magnitude[frame] = [record[4] for record in records]
            regen[frame] = (np.array(regs.st_ctrl) & reg.REGEN_EN) != 0
            agc.append(front_end.agc_vector(recovery.gain))
            lock.append(int(sum(int(flag) << s for s, flag in enumerate(recovery.lock))))

        # Back half, per station and enabled run
        decimated = [[] for _ in range(STATIONS)]
        traces = [[] for _ in range(STATIONS)]
        for station in range(STATIONS):
            enabled_frames = np.flatnonzero(enable[:, station])
            if len(enabled_frames) == 0:
                continue
            breaks = np.flatnonzero(np.diff(enabled_frames) != 1) + 1
            for run in np.split(enabled_frames, breaks):
                outputs, trace = front_end.regenerate(
                    x_i[run, station], x_q[run, station], theta18[run, station],
                    envelope[run, station], regen[run, station], coef_index[run],
                    coef_sets, self.taps)
                for index, i_value, q_value in outputs:
                    decimated[station].append((int(run[index]), i_value, q_value))
                if keep_trace:
                    traces[station].append((run, trace))

        # Presets and back end
        stations = [back_end.Station(s, self.cleared) for s in range(STATIONS)]
        packets = [[] for _ in range(STATIONS)]
        symbols = [[] for _ in range(STATIONS)]
        for station in range(STATIONS):
            events = list(sym_events[station])
            pending = False
            unit = stations[station]
            for frame, i_value, q_value in decimated[station]:
                while events and events[0] <= frame:
                    events.pop(0)
                    pending = True
                preset = None
                if pending:
                    preset = sym_values[frame][station]
                    pending = False
                completed = unit.sample(i_value, q_value, preset)
                if completed is None:
                    continue
                bank, number = completed
                if unit.last_completion is not None and frame - unit.last_completion < JOB_GUARD_FRAMES:
                    raise TimingDependent("station %d completes symbols %d frames apart"
                                          % (station, frame - unit.last_completion))
                unit.last_completion = frame
                captured = back_end.settings(be_regs[frame])
                nibbles, estimates = unit.job(bank, number, captured)
                symbols[station].append({"frame": frame, "number": number, "nibbles": nibbles,
                                         "estimates": estimates, "settings": captured})
                horizon = host_ctrl[frame:frame + JOB_GUARD_FRAMES]
                if len({(word >> station) & 1 for word in horizon}) != 1:
                    raise TimingDependent("STATION_EN of station %d changes while its packet may start"
                                          % station)
                if (host_ctrl[frame] >> station) & 1:
                    packets[station].append(host.data_packet(station, number, nibbles))

        result = Result()
        result.link = received
        result.frames = count
        result.agc = agc
        result.lock = lock
        result.decimated = decimated
        result.symbols = symbols
        result.packets = packets
        result.host_ctrl = host_ctrl
        result.be_regs = be_regs
        result.delay = self.delay
        result.envelope = envelope
        result.theta18 = theta18
        result.error = error
        result.magnitude = magnitude
        result.enable = enable
        result.traces = traces
        result.recovery = recovery
        return result

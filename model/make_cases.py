# Synthetic scenes and expected outputs for the testbench

import argparse
import time
from pathlib import Path

import numpy as np

import puw_model as model

MARGIN = 8

CONFIGS = {
    "cfga": dict(ratio=0, res_thresh=256, amp_min=16),
    "cfgb": dict(ratio=1, res_thresh=200, amp_min=24),
}

CASES = [("s43", "cfga"), ("s54", "cfgb"), ("s43", "cfgb"), ("s54", "cfga"), ("bright", "cfga")]

# File prefix and cases of each frame size. The derivative's runs use only
# the two scenes under their own ratio.
FRAMES = {
    (320, 240): ("", CASES),
    (640, 480): ("vga_", [("s43", "cfga"), ("s54", "cfgb")]),
}


class Layer:
    def __init__(self, depth, reflectance, mask, motion):
        self.depth = depth
        self.reflectance = reflectance
        self.mask = mask
        self.motion = motion

    def view(self, array, subframe):
        dy, dx = self.motion
        top = MARGIN - subframe * dy
        left = MARGIN - subframe * dx
        height = array.shape[0] - 2 * MARGIN
        width = array.shape[1] - 2 * MARGIN
        return array[top:top + height, left:left + width]


def grid(height, width):
    return np.mgrid[-MARGIN:height + MARGIN, -MARGIN:width + MARGIN].astype(float)


def texture(random, shape):
    # Grain is about two pixels wide to keep the runner-up vector next to the best one
    grain = random.uniform(-1, 1, (shape[0] + 2, shape[1] + 2))
    smooth = sum(grain[i:i + shape[0], j:j + shape[1]] for i in range(3) for j in range(3)) / 3
    patches = random.uniform(-1, 1, (shape[0] // 8 + 2, shape[1] // 8 + 2))
    patches = patches.repeat(8, axis=0).repeat(8, axis=1)[:shape[0], :shape[1]]
    return 1 + 0.12 * grain[1:-1, 1:-1] + 0.28 * smooth + 0.15 * patches


def background(random, height, width, motion):
    y, x = grid(height, width)
    horizon = 95 * height / 240 + 0.12 * (x - width / 2)
    wall = 0.66 + 0.30 * x / width - 0.03 * y / height
    floor = 0.62 - 0.24 * (y - horizon) / (height + MARGIN - horizon)
    depth = np.where(y < horizon, wall, floor)
    reflectance = np.where(y < horizon, 520.0, 380.0) * texture(random, y.shape)
    return Layer(depth, reflectance, np.ones(y.shape, dtype=bool), motion)


def shape_object(random, kind, frame, centre, size, depth, tilt, brightness, motion):
    # Places and sizes are given on the 320x240 frame and scale with it.
    height, width = frame
    y, x = grid(height, width)
    v = (y - centre[0] * height / 240) / (size[0] * height / 240 / 2)
    u = (x - centre[1] * width / 320) / (size[1] * width / 320 / 2)
    if kind == "box":
        mask = (np.abs(u) <= 1) & (np.abs(v) <= 1)
        surface = depth + tilt[0] * v + tilt[1] * u
    else:
        radius = u ** 2 + v ** 2
        mask = radius <= 1
        surface = depth - 0.03 * np.sqrt(np.clip(1 - radius, 0, 1)) + tilt[0] * v + tilt[1] * u
    reflectance = brightness * texture(random, y.shape)
    return Layer(surface, reflectance, mask, motion)


def build_layers(random, scene, frame):
    layers = [background(random, *frame, scene["global_motion"])]

    # Objects, back to front
    box, round_top, box_front, round_left, near = scene["object_motions"]
    layers.append(shape_object(random, "box", frame, (70, 250), (70, 90), 0.48, (0.02, -0.03), 600, box))
    layers.append(shape_object(random, "round", frame, (150, 70), (80, 70), 0.33, (0.0, 0.02), 560, round_left))
    layers.append(shape_object(random, "box", frame, (185, 225), (60, 80), 0.18, (-0.02, 0.01), 500, box_front))
    layers.append(shape_object(random, "round", frame, (60, 120), (50, 60), 0.26, (0.0, 0.0), 480, round_top))
    layers.append(shape_object(random, "round", frame, (228, 290), (60, 70), 0.04, (0.0, 0.02), 300, near))

    # Outside the search range
    layers.append(shape_object(random, "box", frame, (110, 175), (32, 40), 0.24, (0.03, 0.05), 620,
                               scene["fast_motion"]))

    # Dark, so its amplitude falls below AMP_MIN
    layers.append(shape_object(random, "round", frame, (200, 135), (36, 44), 0.52, (0.0, 0.0), 100,
                               scene["dark_motion"]))

    # Close to the end of the range, where noise splits the pair across the wrap
    layers.append(shape_object(random, "box", frame, (25, 300), (8, 12), 0.9998, (0.0, 0.0), 900,
                               scene["global_motion"]))
    return layers


def render(layers, subframe):
    depth = layers[0].view(layers[0].depth, subframe).copy()
    reflectance = layers[0].view(layers[0].reflectance, subframe).copy()
    for layer in layers[1:]:
        inside = layer.view(layer.mask, subframe)
        depth[inside] = layer.view(layer.depth, subframe)[inside]
        reflectance[inside] = layer.view(layer.reflectance, subframe)[inside]
    return depth, reflectance


def measure(random, depth, reflectance, multiple, corrupted_fraction):
    falloff = (0.6 / (0.4 + depth)) ** 2
    amplitude = reflectance * falloff
    amplitude = amplitude * (1 + 0.02 * random.standard_normal(depth.shape)) + 2 * random.standard_normal(depth.shape)
    amplitude = np.clip(np.rint(amplitude), 0, 1023).astype(np.int64)

    # Phase noise grows as the amplitude falls
    sigma = 1.5 + 600 / np.maximum(amplitude, 4)
    phase = model.PHASE_STEPS * multiple * depth + sigma * random.standard_normal(depth.shape)
    phase = np.mod(np.rint(phase), model.PHASE_STEPS).astype(np.int64)

    corrupted = random.random(depth.shape) < corrupted_fraction
    phase[corrupted] = random.integers(0, model.PHASE_STEPS, corrupted.sum())
    return phase, amplitude


def make_scene(scene, frame):
    random = np.random.default_rng(scene["seed"])
    m, n = model.FREQUENCY_MULTIPLES[scene["ratio"]]
    layers = build_layers(random, scene, frame)
    depth1, reflectance1 = render(layers, 0)
    depth2, reflectance2 = render(layers, 1)
    gain = scene.get("gain", 1.0)
    f1 = measure(random, np.clip(depth1, 0.01, 0.9999), gain * reflectance1, m, scene["corrupted_f1"])
    f2 = measure(random, np.clip(depth2, 0.01, 0.9999), gain * reflectance2, n, scene["corrupted_f2"])
    return f1, f2


SCENES = {
    "s43": dict(seed=4303, ratio=0, global_motion=(1, -2),
                object_motions=[(0, -4), (2, -1), (1, 0), (0, -3), (-1, -2)],
                fast_motion=(0, 6), dark_motion=(2, -2), corrupted_f1=0.03, corrupted_f2=0.05),
    "s54": dict(seed=5404, ratio=1, global_motion=(-1, 1),
                object_motions=[(-1, 4), (0, 3), (1, 2), (-2, 1), (-1, 0)],
                fast_motion=(3, -1), dark_motion=(0, 2), corrupted_f1=0.027, corrupted_f2=0.05),
    # Four times the light saturates about a quarter of the pixels, and many random phases make
    # tries fail at a high intensity.
    "bright": dict(seed=4305, ratio=0, global_motion=(0, 2),
                   object_motions=[(1, 3), (-1, -1), (0, -2), (2, 2), (1, -3)],
                   fast_motion=(-2, 6), dark_motion=(1, 1), corrupted_f1=0.2, corrupted_f2=0.25, gain=4.0),
}


def statistics(result):
    first_pass = result["first"].passed
    passed = result["passed"]
    retried = result["retried"]
    return dict(first=first_pass.mean(),
                retried=(passed & retried).mean(),
                failed=(~passed).mean(),
                pick_b=result["pick_b"].mean(),
                vectors=len(np.unique(result["blocks"].best_lane)))


def main():
    parser = argparse.ArgumentParser(description="Write the scene and expected-output files.")
    parser.add_argument("--out", default=Path(__file__).resolve().parent.parent / "tests" / "cases", type=Path)
    parser.add_argument("--search-x", type=int, default=3, choices=range(3, 7))
    parser.add_argument("--scene", choices=sorted(SCENES),
                        help="write only this scene's two input files and print its statistics")
    parser.add_argument("--width", type=int, default=model.WIDTH, help="frame width in pixels")
    parser.add_argument("--height", type=int, default=model.HEIGHT, help="frame height in rows")
    arguments = parser.parse_args()
    if (arguments.width, arguments.height) not in FRAMES:
        parser.error(f"frame sizes are {', '.join(f'{w}x{h}' for w, h in FRAMES)}")
    prefix, cases = FRAMES[arguments.width, arguments.height]
    arguments.out.mkdir(parents=True, exist_ok=True)

    scenes = {name for name, _ in cases}
    if arguments.scene:
        scenes &= {arguments.scene}

    frames = {}
    for name, scene in SCENES.items():
        if name not in scenes:
            continue
        start = time.perf_counter()
        f1, f2 = make_scene(scene, (arguments.height, arguments.width))
        frames[name] = (f1, f2)
        model.write_words(arguments.out / f"{prefix}{name}_f1.hex", (f1[0] << 10) | f1[1])
        model.write_words(arguments.out / f"{prefix}{name}_f2.hex", (f2[0] << 10) | f2[1])
        print(f"{prefix}{name}: scene written in {time.perf_counter() - start:.2f} s")

    print("case        first  retried  failed  pickB  vectors  model_s")
    for name, config in cases:
        if name not in frames:
            continue
        (f1_phase, f1_amp), (f2_phase, f2_amp) = frames[name]
        start = time.perf_counter()
        result = model.run_frame(f1_phase, f1_amp, f2_phase, f2_amp, search_x=arguments.search_x, **CONFIGS[config])
        elapsed = time.perf_counter() - start
        if not arguments.scene:
            model.write_words(arguments.out / f"{prefix}{name}_{config}.hex",
                              model.pack_output(result["dist"], result["conf"]))
        figures = statistics(result)
        print(f"{prefix}{name}_{config}  {figures['first']:6.1%}  {figures['retried']:7.1%}  {figures['failed']:6.1%}"
              f"  {figures['pick_b']:5.1%}  {figures['vectors']:7d}  {elapsed:7.2f}")


if __name__ == "__main__":
    main()

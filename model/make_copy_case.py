#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

import factor_model
import gunnison_model as model

SCENE_SEED = 1
TRAIN_PIXELS = 80
SCORING_PER_CLASS = 32
SPREAD_GAIN = 3.0
ILLUMINATION_GAIN = 2.0
COPY_GAIN = (0.8, 1.0)
COPY_NOISE = 3.5

# accuracy requirement of the specification (Factor accuracy)
COEFFICIENT_SHARE = 2.0 ** -9
OFFSET_STEPS = 2
LOGDET_STEPS = 6554
AGREEMENT = 0.99


def classes():
    means = model.class_means()
    band = np.arange(model.BANDS)
    distance = np.abs(band[:, None] - band[None, :])
    result = []
    for mean, (fraction, floor, length, illumination, noise) in zip(means, model.CLASS_SPREAD):
        spread = SPREAD_GAIN * fraction * mean + floor
        kernel = (model.SMOOTH_SHARE * np.exp(-0.5 * (distance / length) ** 2)
                  + (1.0 - model.SMOOTH_SHARE) * np.exp(-distance / length))
        brightness = (ILLUMINATION_GAIN * illumination) ** 2 * np.outer(mean, mean)
        covariance = np.outer(spread, spread) * kernel + brightness + noise ** 2 * np.eye(model.BANDS)
        result.append(model.Statistics(mean, covariance))
    return result


def draw(statistics, gain, count, random):
    # every odd band repeats the even band below it at a lower gain, with
    # a few DN of its own noise
    pixels = statistics.mean + random.standard_normal((count, model.BANDS)) @ statistics.factor.T
    for j in range(1, model.BANDS, 2):
        pixels[:, j] = (statistics.mean[j] + gain[j] * (pixels[:, j - 1] - statistics.mean[j - 1])
                        + COPY_NOISE * random.standard_normal(count))
    return np.clip(np.floor(pixels + 0.5), 0, model.SAMPLE_MAX).astype(np.int64)


def word_errors(engine, reference):
    # (error in steps, steps allowed) for every coefficient and offset word
    errors = []
    for row in range(model.BANDS):
        base = model.row_start(row)
        largest = max(abs(model.signed(reference[w], 16)) for w in range(base, base + row + 1))
        for w in range(base, base + row + 2):
            error = abs(model.signed(engine[w], 16) - model.signed(reference[w], 16))
            allowed = OFFSET_STEPS if w == base + row + 1 else 1 + COEFFICIENT_SHARE * largest
            errors.append((error, allowed))
    return errors


def logdet_word(image):
    return model.signed(image[model.LOGDET_HIGH] << 16 | image[model.LOGDET_LOW], 32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=model.CASES)
    parser.add_argument("--bad", action="store_true",
                        help="scale row 1 of class 5 of the reference by 1 + 2^-6, for accuracy-bad")
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    random = np.random.RandomState(SCENE_SEED)
    scene = classes()[:model.NUM_CLASSES]
    gains = [random.uniform(*COPY_GAIN, model.BANDS) for _ in scene]
    training = [draw(s, g, TRAIN_PIXELS, random) for s, g in zip(scene, gains)]
    scoring = np.concatenate([draw(s, g, SCORING_PER_CLASS, random) for s, g in zip(scene, gains)])
    truth = np.repeat(np.arange(len(scene)), SCORING_PER_CLASS)
    order = random.permutation(len(scoring))
    scoring, truth = scoring[order], truth[order]

    # double-precision factors of the same pixels, rounded to the bank formats
    references = []
    engines = []
    for c, pixels in enumerate(training):
        weights, whitened_mean, logdet = factor_model.reference(pixels)
        references.append(model.quantize(weights, whitened_mean, logdet))
        result, image = factor_model.factor(model.train(pixels))
        if result != factor_model.RESULT_DONE:
            print(f"class {c}: factor engine result {result}", file=sys.stderr)
            return 1
        engines.append(model.factor_image(image))

    # engine against double precision
    misses = 0
    for c, (engine, reference) in enumerate(zip(engines, references)):
        errors = word_errors(engine, reference)
        worst = max(error for error, _ in errors)
        share = max(error / allowed for error, allowed in errors)
        outside = sum(error > allowed for error, allowed in errors)
        logdet_error = abs(logdet_word(engine) - logdet_word(reference))
        misses += outside + (logdet_error > LOGDET_STEPS)
        print(f"class {c}: largest word error {worst} steps, {share:.2f} of its bound, {outside} words outside, "
              f"log-determinant error {logdet_error} steps")
    engine_labels = model.classify(engines, scoring)
    reference_labels = model.classify(references, scoring)
    agree = sum((a & 7) == (b & 7) for a, b in zip(engine_labels, reference_labels))
    drawn = sum((b & 7) == t for b, t in zip(reference_labels, truth))
    print(f"labels of {len(scoring)} pixels: engine factors agree with double precision on {agree}, "
          f"double precision gives the drawn class on {drawn}")
    print(f"words or log-determinants outside the bound {misses}")
    met = misses == 0 and agree >= AGREEMENT * len(scoring)
    print(f"factor accuracy requirement {'met' if met else 'missed'}")

    stream = []
    for c, pixels in enumerate(training):
        stream += [int(x) | 1 << 12 | c << 13 for pixel in pixels for x in pixel]
    model_words = [int(x) | int(t) << 13 for pixel, t in zip(scoring, truth) for x in pixel]
    (out / "copy_train.hex").write_text("".join(f"{w:04x}\n" for w in stream))
    (out / "copy_pixels.hex").write_text("".join(f"{w:04x}\n" for w in model_words))
    if arguments.bad:
        for w in (model.row_start(1), model.row_start(1) + 1):
            value = model.signed(references[5][w], 16)
            references[5][w] = (value + (value >> 6)) & 0xFFFF
    (out / "copy_reference.hex").write_text("".join(f"{w:04x}\n" for image in references for w in image))
    return 0


if __name__ == "__main__":
    sys.exit(main())

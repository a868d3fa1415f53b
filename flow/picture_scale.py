# Layout picture at half size: python3 flow/picture_scale.py IN OUT

import sys

import numpy as np
import klayout.lay as lay

source = lay.PixelBuffer.read_png(sys.argv[1])
width, height = source.width() // 2, source.height() // 2
stream = source.to_bytes()
header = len(stream) - 4 * source.width() * source.height()
pixels = np.frombuffer(stream[header:], dtype=np.uint32).reshape(source.height(), source.width())

# Mean of each 2x2 block per channel
channels = np.stack([(pixels >> shift) & 255 for shift in (16, 8, 0)], axis=-1).astype(float)
channels = channels[: 2 * height, : 2 * width].reshape(height, 2, width, 2, 3).mean(axis=(1, 3))

# Colours are rounded to steps of 16, since the fine grey noise of the cells otherwise makes a large PNG
channels = (np.round(channels / 16) * 16).clip(0, 255).astype(np.uint32)
halved = 0xFF000000 | (channels[..., 0] << 16) | (channels[..., 1] << 8) | channels[..., 2]

result = lay.PixelBuffer.from_bytes(lay.PixelBuffer(width, height).to_bytes()[:header] + halved.tobytes())
result.transparent = False
result.write_png(sys.argv[2])

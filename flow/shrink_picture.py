"""Writes the README's small layout picture: the layout picture, averaged over
square blocks of pixels."""
import sys

import klayout.lay as lay

source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = lay.PixelBuffer.read_png(source)
width = image.width() // factor
height = image.height() // factor
small = lay.PixelBuffer(width, height)
for y in range(height):
    for x in range(width):
        red = green = blue = 0
        for dy in range(factor):
            for dx in range(factor):
                pixel = image.pixel(x * factor + dx, y * factor + dy)
                red += (pixel >> 16) & 0xFF
                green += (pixel >> 8) & 0xFF
                blue += pixel & 0xFF
        count = factor * factor
        small.set_pixel(x, y, 0xFF000000 | (red // count) << 16 | (green // count) << 8 | (blue // count))
small.write_png(target)

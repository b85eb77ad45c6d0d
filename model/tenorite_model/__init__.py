from . import (arbiter, book, compiler, ensemble, features, feed, feedgen, image, market,
               orders, scheduler, system)
from .book import Book, apply_update, clear_row, top
from .compiler import CompileError, compile_ensemble
from .ensemble import Ensemble, Leaf, Split, Tree, generate_ensemble, threshold_pool
from .feed import Message
from .image import Image, image_check, image_from_writes

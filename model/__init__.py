from .pmr_model import *  # noqa: F401,F403

library (small_fast) {
  cell ("small") {
  }
}
